Placement timing after re-pipelining
====================================

The first placement missed 1.0 GHz by 2.10 ns (run record 2026-12-24
placement). These runs re-pipelined the RTL unit by unit and judged each
step at placement: ``make place`` with and without ``PLACE_REPAIR_TIMING``,
then ``SCAN_HELD=1 make report``, which holds ``scan_en`` at 0 as the
functional sign-off mode does and lists the failing endpoints grouped by
start and end register. Timing is at SS with ideal clocks, 5% derates, the
10% derate on the SRAM views and 30 ps of setup uncertainty, on estimated
wires, so every figure here is an estimate. Four threads a run.

Cause
-----

Before repair, the worst path ran from the locator's ``fec_valid`` register
through the tracker's cancel, the write crossbar's pointer choice, its lane
rotation over 2,048 data bits and ``bank_we_next`` into the read scheduler's
conflict register (45 cells, -2.10 ns). The read side had three more groups
near -1 ns (credit_return's read index into the CXL.mem output's places,
``status_seq`` into the output data, ``mem_ready`` into the output data),
and the syndrome unit one at -0.47 ns (``beat_index`` into the log residues).

Fixes
-----

Write side (write_xbar, flit_tracker, replay_engine, rx_ingress):

* The write register holds the four lanes unrotated with a one-hot lane
  select and wrap flag per bank, and the rotation sits between it and the
  macros (608 flops in place of 2,176).
* A released half 0 whose half 1 failed is loaded at its checkpoint on the
  armed cancel, and the cancel only gates its bank write enables.
* Both run descriptors are decoded one cycle ahead. A correction of half
  0's run descriptor makes the flit ask for a retry (review table, T1).
* The corrected-half CRC check is folded and registered in F+3, and the
  checkpoint is taken for every live half 0.
* The read scheduler's write banks come from the pointers alone, whether
  or not the release or the cancel follows.
* Data selects and pointer selects use different nets, so no critical
  path waits on a 512-bit or 1,024-bit select's buffer tree.

Read side (chan_out, credit_return, read_sched): next states prepared for
each outcome of ``ready``, the status and the grant, with the late signal in
the last gate; the read entry's number and flag in registers; a two-step
grant. Front (fec_syndrome, crc_check, fec_locator): log residues from
GF(16) coordinates with ``beat_index`` out of the cone, and per-consumer
copies of the locator's registers.

Results
-------

=====================  ==========================  =========  =========  =======
RTL (commit)           run                         WNS (ps)   TNS (ns)   cells
=====================  ==========================  =========  =========  =======
25acb8d                no setup repair             -2,099     -8,427     87,419
f823cb7 (write side)   no setup repair             -938       -2,921     83,618
f823cb7                setup repair, 10% of ends   -290       -934       83,618
780241d (merged)       no setup repair             -920       -1,151     81,134
780241d                setup repair, 10% of ends   -91.5      -23.2      81,134
3d8e79c (decide copy)  setup repair, 10% of ends   -113.9     -55.6      80,625
=====================  ==========================  =========  =========  =======

Cells are at synthesis. The TNS without repair is with ``scan_en`` free
(the flow's own view), the rest with it held. Setup repair took 26 to 37
minutes a run. After repair, placement held 93,739 to 97,024 cells with
1.5 to 1.8% SLVT.

Worst groups of the best run (780241d, after repair):

.. code-block:: text

     -91.5     8 u_flit_tracker.cancel_armed_reg/QN -> u_read_sched.write_conflict[*]_reg/D
     -87.6    72 u_chan_cache.data[*]_reg/QN -> cache_data[*]
     -87.0     4 u_credit_return.gen_channel[*].index_move[*]_reg/QN -> u_credit_return.desc_left[*]_reg/D
     -85.5   128 u_chan_io.busy[*]_reg/QN -> u_chan_io.data[*]_reg/D
     -82.6    25 u_rx_ingress.beat_data[*]_reg/QN -> u_fec_syndrome.syndrome_s1_residue[*]_reg/D
     -81.9     4 u_chan_mem.gen_place[*].stored[*]_reg/QN -> scan_out[*]

The target of -50 ps at placement was missed by 41.5 ps at best. Runs of
nearly equal RTL differ by about 50 ps, so the last row is no evidence that
its change hurt. What is left is spread over many groups of 30 to 115 ps:
the write crossbar's pointer side into the read scheduler, the grant loop
into credit_return, the output registers' paths to their pins (500 ps of
output budget over a long wire along the north edge), the syndrome
residues, and the scan chain ends at ``scan_out`` (a chain's last flop far
from the west edge).

The read side of 780241d was withdrawn before the freeze: with it the
mutants check caught 25 of 30 (it asks for 26), one fewer than with the
first read side, whose two credit_return survivors it kept.
The frozen RTL (50bc634) has the write side and front end of these runs
and the first landing's read side. It was not placed with setup repair
before this landing, so its figure is not known; with the first read side
the repaired placement of f823cb7 read -290 ps, nearly all of it in the
read side.

On e33d075 (the re-pipelined read side, bank row kept free of cells), a
placement without setup repair read -727 ps, the clock tree stage -703 ps
with hold at -165 ps and 70 slew violations after its bounded repairs, and
global route was still running congestion passes (over 40, with the clock
nets' non-default rules taken off one by one) when it was stopped. So the
bank row fix is not yet shown to route.

Layout of the freeze
--------------------

``2026-12-24_bank_row.png`` is the CI stage (``make global-place``: global
placement, stitching, legalization) of commit 738bb44, whose RTL is the
frozen 50bc634: the bank row holds no cells, the read side fills the 20 um
strip north of it and the front end the left part south of it. The same
database passed the early sign-off (taps, constraints, exceptions) and the
floorplan check's 16 items. It was not routed.

.. image:: 2026-12-24_bank_row.png
