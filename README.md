# Agrimony-FlitRx

Agrimony-FlitRx is the receive flit layer of one x8 CXL 3 host port. It
takes 256-byte latency-optimized flits from the logical PHY as four 512-bit
beats, checks each 128-byte half on its own CRC-16, corrects failed halves
with the flit's three interleaved FEC codes, and unpacks the 16-byte slots
into a 16-bank receive buffer that feeds the CXL.io, CXL.cache and CXL.mem
outputs, with retry, credits and a register port. It is one flat block in
ASAP7 at 1.0 GHz with 24 SRAM macros in an L-shaped outline.

![Placed layout: the L outline with the notch at the lower right, 16 receive-buffer banks in facing pairs, the shadow queue near the south edge](runs/2026-12-24_global_place.png)

The legalized global placement of the CI stage (run record 2026-12-24 placement, RTL of commit 25acb8d).

The design is not signed off. This landing holds the specification, the
protocol models, the full RTL with its testbench, the constraints, and the
flow through placement. Clock tree, routing, GDS and the whole sign-off run
come next.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock `clk` | 1.0 GHz at SS | WNS -2.10 ns after placement without setup repair (-0.80 ns in an earlier run with 34 min of repair); not routed | placement record, 25acb8d |
| slot latency (bench) | at most 8 cycles | 8 (4 on the live path) | function record, ea5b2b6 |
| cancel latency (bench) | at most 7 cycles | 6 | function record, ea5b2b6 |
| cycles per flit (workload) | 4.0 | 4.00 | function record, ea5b2b6 |
| bench runs | all pass | 12 of 12; 11 of 12 at NUM_BANKS = 12 | function record, ea5b2b6 |
| coverage | 90% of lines and branches | 98.9% lines, 98.3% branches | function record, ea5b2b6 |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | function record, ea5b2b6 |
| cells | about 50,000 (ceiling 150,000 at synthesis) | 87,419 at synthesis (NUM_BANKS = 16); 83,501 at 12 | placement record, 25acb8d |
| macros | 24 | 16 banks, 8 shadow-queue macros | placement record, 25acb8d |
| outline | L, 2:1 with a 40% x 50% notch, 48% start | 442.8 x 221.4 um, notch 177.12 x 110.7 um, L core 76,195 um2, 47.9% | placement record, 25acb8d |
| SLVT share | at most 25% | 0% at placement | placement record, 25acb8d |
| scan | full scan, 16 chains | 16,155 scan flops in 16 chains, stitched at placement; shift simulation not written | placement record, 25acb8d |
| hold at FF, IR, DRC, LVS, power | as the specification | not run: no clock tree or routing yet | |

## What is closed and what is open

Closed: the specification and interface (doc/), the two Murphi models
(`make model`), the RTL of every unit at full size, the testbench with
twelve self-checking runs, the sign-off's lock, design, bench, coverage and
mutants checks, and CI.

Open, each listed with its figure in `signoff/pending`:
routing and everything after it (clock tree, GDS, timing with parasitics,
power, IR, DRC, LVS, equivalence, gate-level simulation, crossings on the
final netlist), the project's own scripts for scan shift, four-state
reset, SLVT share and clock slew, the size against the planned 50,000
cells, and the items in the run records under runs/.

One limit of CI is stated here too. The floorplan check judges the cells of
the CI stage against the notch and the macros by their centres, so it does
not yet hold the 1.08 um halo.

## Using it

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/flitrx.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies), the
early sign-off on the placed database, and the floorplan and scan check,
which is also seen to fail on a bad input.

Other targets: `make bench` (the twelve bench runs outside the sign-off),
`make bench-banks12` (the same bench at NUM_BANKS = 12), `make model` (the
Murphi models, outside CI, about five minutes), `make synth`,
`make floorplan`, `make place`, `make lint`.

The project needs the tools installed on this machine: the sign-off command
`signoff` (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD, Verilator, Python 3, KLayout for the picture,
rumur for `make model` (`apt-get install rumur`), and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, used where it lies.
Both SRAM macros have typical Liberty only, so every timing figure that
rests on them is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, protocol models |
| `rtl/` | the RTL, one module per file |
| `tb/`, `model/` | testbench, reference model, macro models, Murphi models |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | synthesis and the Tcl flow library, driven by `flow/flow.mk` |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/`, `tests/` | own checks, unit tests, test inputs |
| `runs/` | run table, run records, layout picture |
