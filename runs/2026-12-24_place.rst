First placement at full size
============================

Runs: ``make synth floorplan place`` on the RTL of commit 25acb8d (NUM_BANKS
= 16), with the flow of the same day, four threads, and the CI stage
``make global-place`` (global placement, stitching, legalization) on a clean
clone. Timing is at SS with ideal clocks, 5% derates, the 10% derate on the
SRAM views and 30 ps of setup uncertainty, on estimated wires. Every figure
that rests on the SRAM views is an estimate.

Size and outline
----------------

Synthesis gives 87,419 cells (35,933 um2 with the macros, of which 24,344
um2 are macros). The outline at 48% is a die of 442.8 x 221.4 um with a
notch of 177.12 x 110.7 um, an L core of 76,195 um2, at 47.9% at the
floorplan. At 12 banks synthesis gives 83,501 cells and 29,946 um2.

==================  ======  ==================  ======
unit                cells   unit                cells
==================  ======  ==================  ======
write_xbar          18,060  crc_check           2,944
credit_return       14,568  read_sched          2,582
chan_out (mem)      10,205  fec_locator         2,148
read_xbar           7,547   rx_ingress          2,117
replay_engine       6,695   flit_tracker        1,987
fec_syndrome        5,483   err_counters        1,703
chan_out (io)       5,406   rxbuf               304
chan_out (cache)    5,406   reg_port            171
==================  ======  ==================  ======

Scan: 16,155 flops swapped to scan flops, 0 left; 16 chains by location,
15 of 1,073 or 1,067 flops in the clk domain and one of 66 in the reg_clk
domain.

Timing after placement
----------------------

Buffer trees on high-fanout nets, ``repair_design`` and legalization, with
setup repair off (``PLACE_REPAIR_TIMING = 0``), took 337 s including a global
placement of about 100 s. An earlier run of the same RTL with
``repair_timing`` at 10% of the violating endpoints took 34 minutes and went
from -2.08 to -0.80 ns (noted in the flow settings; its log was not kept).
The result is far from the target of -50 ps:

.. code-block:: text

   worst slack max -2099.18
   tns max -8427220.00
   u_read_sched.write_conflict[4]_reg/D (SDFHx1_ASAP7_75t_L)  947.14 3046.32 -2099.18 (VIOLATED)
   u_reg_port.u_hold_gate.u_icg/SE (ICGx1_ASAP7_75t_R) 3899.91 4050.35 -150.44 (VIOLATED)

The worst path starts at ``u_fec_locator.fec_valid_reg`` and runs through
the tracker's cancel decision (``cancel_now``, combinational in F+3), the
write crossbar's choice of the checkpoint pointer and its next-cycle bank
write mask ``bank_we_next``, into the read scheduler's per-bank conflict
register, about 45 cells with several high-fanout nets. The RTL needs
the rewind pointer choice registered before it feeds ``bank_we_next``, or the
read scheduler must take its conflicts from a registered copy; this is the
next RTL change. The second group is ``scan_en``, which the flow leaves free
in the functional mode; it reaches 16,000 loads through a buffer tree and
misses the reg_clk clock gates' enable by 150 ps.

Checks of the CI stage
----------------------

On the legalized global placement, in both modes: check_setup clean (after
the resets got their input delays), 24 macros legal, check_placement clean,
every supply pin on its net, VDD connected. VSS was not: 11 cells of the
first row above the notch sat on a VSS rail at y = 110.7 um that the grid did
not reach (PSM-0038, PSM-0039), because the notch's routing obstruction ended
exactly on that rail and pdngen drops every via that touches an obstruction.
The obstruction now stops 0.1 um below the notch top. On the placed database
of the same floorplan (3_place.odb) the CI checks then read, in the
functional mode:

.. code-block:: text

   check: PASS func   constrained    check_setup is clean
   check: PASS func   macros         24 macros, 0 illegal
   check: PASS func   placement      check_placement is clean
   check: PASS func   supply_pins    0 supply pins off their net
   check: PASS func   grid_VDD       check_power_grid is clean
   check: PASS func   grid_VSS       check_power_grid is clean

The early sign-off on the same database passed lock, placement (taps),
exceptions, constrained and sdc in 4 min 9 s (SIGNOFF PARTIAL), and
``make check-floorplan`` passed all 16 items (utilization 47.9% at the
floorplan, 16 chains covering all 16,155 scan flops, 67 SLVT cells of
101,343). ``make check-floorplan-bad`` moves reg_ack to the north edge in a
copy of the DEF, and the check fails there on ``pin_sides``. The CI stage
(legalized global placement) on a clean clone of commit 5a2be1b reads the
same six PASS lines in the functional mode, VSS included.

What failed on the way
----------------------

* The first placement repaired for over an hour in ``repair_design`` at
  iteration 0 with 97,658 nets left: select lines, enables and ``scan_en``
  with up to 16,000 loads. Buffer trees by location for every net of more
  than 32 loads, built ahead of ``repair_design``, brought it to 277 s.
* Earlier runs of detailed placement failed with DPL-0036 (836 cells not
  placed, after ten minutes of diamond search). The cause was the partial
  placement blockages (50% density) over the banks' pin channels: on the same
  global placement without them, legalization took 3 s. The channels now
  carry no blockage, and legalization of the repaired design takes about 40 s.
* The CI checks first failed on 32,310 supply pins off their nets: the flops
  rebuilt by the scan swap were not connected to VDD and VSS.

Not run: clock tree, routing, and every check after them.
