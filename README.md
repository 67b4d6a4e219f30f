# Agrimony-FlitRx

Agrimony-FlitRx is the receive flit layer of one x8 CXL 3 host port. It
takes 256-byte latency-optimized flits from the logical PHY as four 512-bit
beats, checks each 128-byte half on its own CRC-16, corrects failed halves
with the flit's three interleaved FEC codes, and unpacks the 16-byte slots
into a 16-bank receive buffer that feeds the CXL.io, CXL.cache and CXL.mem
outputs, with retry, credits and a register port. It is one flat block in
ASAP7 at 1.0 GHz with 24 SRAM macros in an L-shaped outline.

LAYOUT_PICTURE

The design is not signed off. This landing holds the specification, the
protocol models, the full RTL with its testbench, the constraints, and the
flow through placement. Clock tree, routing, GDS and the whole sign-off run
come next.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
TARGET_ROWS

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
