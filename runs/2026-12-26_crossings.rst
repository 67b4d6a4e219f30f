Bank-row crossing record
========================

The router pass record left the flow stopping at global route: after the
SLVT tree, 28 overflow in 9 global-route cells, all at the foot of bank
pairs 2 and 3. This record reads that spot, tries three changes against
it at global route, keeps one, and starts the detailed route of the
result. Synthesis is that of the clean-checkout build of 1aa4547 (the RTL
of ea53e2f), byte-identical to the flow's; placement, tree and global
route ran at four or five threads, several runs sharing the machine.

What crowds the foot
--------------------

The overflowing cells are the lowest two rows of global-route cells over
the banks (y 132.24 to 133.38 um) at the pin edges and outer edges of
banks 1, 5 and 9 (x 106.6, 115.1, 131.1, 134.0 and 149.9 um), each with a
horizontal capacity of 6 (M6 alone, since the banks block M1 to M4), and
one cell under the gap between pairs 2 and 3. Read from the saved guides
of the congested route (flow of d50fb3c on the 1aa4547 placement), the
nets through them include bank address and write-data nets and nets that
run 15 to 30 um along M6 over the banks' lowest cells, from repair's
buffers to ``mem_data`` port buffers at the foot.

The placed database of 1aa4547, read net by net from each north-edge
output port back through buffers and inverters:

=============================================  ==========
figure                                         1aa4547
=============================================  ==========
north-edge output ports                        1,104
with 3 buffers or inverters behind the port    549
with 4 / 5 / 6                                 19 / 425 / 111
of those cells in y 130 to 131.2 um            1,174
in y 118 to 130 um                             about 1,340
buffers inserted by repair_design              5,485 in 2,237 nets
cells moved from over the row to its foot      3,432 after repair_design
=============================================  ==========

``buffer_ports`` puts each port buffer at its pin, in the strip north of
the bank row that has no rows, and repair_design then buffers the long
net from the channel FIFO's head up to it, putting repeaters over the
row. The clearing after repair moves every cell over the row straight
down to the row's foot, so a port's buffer and the repeaters that were
meant to be spread across the row all stand in the lowest rows under its
pin, and the net that crosses the row to the pin keeps none. The 387
``mem_data`` pins stand over pairs 2 and 3.

Three changes at global route
-----------------------------

A. The committed tree (SLVT buffers) with 50 extra global-route
iterations instead of 20.

B. A density cap of 50% on the 10 um under the bank row
(``BANK_BAND_HEIGHT_UM = 10``, ``BANK_BAND_DENSITY = 0.5``), placement,
tree and global route as committed. The placement session of B read a
place.tcl that was edited while it ran, after it had written its
database: its end-of-stage reports failed, its database is the committed
script's.

C. The port buffers moved to the foot before repair, each under its pin,
and the net from each to its pin dont_touch from then on (1,107 nets: the
north outputs and three north inputs), so repair puts no repeater on the
part that crosses the row (9572809).

==========================================  ===============  ===============  ===============  ===============
figure                                      flow of d50fb3c  A: 50 iter.      B: band cap      C: crossings
==========================================  ===============  ===============  ===============  ===============
buffers inserted by repair_design           5,485            (same)           5,634            4,465
cells moved to the foot after repair        3,432            (same)           3,465            1,537
design area after placement (um2)           38,412           (same)           38,456           38,127
setup held after the tree (ps / ns TNS)     -66.9 / -2.09    (same)           -79.8 / -25.8    -57.6 / -2.18
hold after the tree (ps)                    -17.4            (same)           -21.3            -4.8
tree stage time (threads)                   24.8 min (4)     (same)           18.9 min (5)     15.3 min (5)
global route overflow                       28 in 9 cells    13 in 3 cells    0                0
extra iterations, time                      20, 21.7 min     50, 69.6 min     6, 5.2 min       11, 6.9 min
setup held after repair at GR (ps / ns)     not run          not run          -53.1 / -5.75    -80.0 / -1.57
hold after repair at GR (ps)                not run          not run          -18.6            -36.9
slew violations after repair at GR          not run          not run          86               89
==========================================  ===============  ===============  ===============  ===============

"Setup held" is with ``scan_en`` held at 0, on estimated wires after the
tree and on the global route's parasitics after its repair. The flow's
numbers of d50fb3c come from the placement of 1aa4547 and the tree of
the router pass record.

More iterations alone leave the spot congested. Both placement changes
clear it. B leaves far more failing setup after the tree (TNS -25.8 ns
against -2.18) and less after repair at global route (-53.1 ps against
-80.0, TNS -5.75 ns against -1.57), with better hold. C removes 1,020
buffers that did nothing (the repeaters that the clearing had stacked at
the foot) and works at the cause, so the flow keeps C (9572809). B's cap stays a setting (``BANK_BAND_DENSITY``, 1.0 in the
flow); whether B and C together help was not run.

With C, every crossing net keeps its ``BUFx2`` port buffer as the only
cell on it (1,103 ``BUFx2``, four larger, read from the global-route
database), and its slew over the row is left to the routed parasitics and
the sign-off's electrical check; the flow's slew count after repair at
global route was 89, against 86 for B.

Detailed route of C
-------------------

The router ran on C's repaired global route (``make route-from-guides``
on the flow of 9572809, twelve threads, nothing else on the machine after
the first 23 minutes), with the snapshots and window-time lines of
b8c4e87. It was stopped 20 seconds into its third pass (pass 2), so that
the session could extract its second pass and end; its database after
each of the first two passes is kept (``drt_snapshots/drt_iter0.odb`` and
``drt_iter1.odb``), from which ``make route-resume`` goes on.

======================================  ==================  ==================
figure                                  pass 0              pass 1
======================================  ==================  ==================
violations after the pass               44,535              9,661
end-of-line keep-out on M2              13,467              3,111
shorts (all layers)                     6,683               1,107
time (12 threads)                       1 h 05 min 49 s     1 h 45 min 59 s
CPU time                                12 h 22 min         20 h 05 min
router's peak memory (its own report)   47.5 GB             47.8 GB
wire length (um)                        1,579,087           1,576,464
======================================  ==================  ==================

The previous record's first pass (placement of 1aa4547 without this
change, LVT tree, guides with 29 overflow) left 48,583 violations in 1 h
44 min at eight threads with 1,657,705 um of wire. The second pass here
cuts the violations by 78%; the frozen design's second pass had left
99,760. At twelve threads the machine's 47 GiB were full from the middle
of pass 0, and the system swapped up to 8 GB during pass 1 (vmstat showed
no swap traffic at the moments read), so twelve threads is the most this
machine takes, and fewer would leave room.

The router's window lines, summed by ``flow/drt_time_map.py`` over
20 um squares, put its time where the violations are:

.. code-block:: text

   pass 0: 6105 windows, 12.35 thread hours
     x 80, y 100   4.9%     x 160, y 100  3.7%
     x 120, y 100  4.5%     x 40, y 80    3.5%
     x 40, y 100   4.0%     x 160, y 80   3.3%
     x 140, y 100  3.9%     x 120, y 80   3.0%
     x 60, y 100   3.7%     x 100, y 100  2.8%
   pass 1: 6216 windows, 20.03 thread hours
     x 80, y 100   6.2%     x 160, y 80   4.3%
     x 160, y 100  4.7%     x 140, y 100  4.2%
     x 40, y 100   4.6%     x 40, y 80    3.7%
     x 120, y 100  4.5%     x 60, y 100   3.3%

Ten squares of the band from y 80 to 120 um between x 40 and 180 um, 1%
of the die, take over a third of each pass. The placement of 1aa4547
(before this change, read from its DEF) holds 19,267 cells there, 3.4 a
square micron: 3,927 scan flops, 2,794 AO21, 1,526 AND2, 687 OA222 and
most of the three channels' named flops (u_chan_mem 1,348, u_chan_cache
805, u_chan_io 776) and the write crossbar's (822). That band is where
the next change to the placement should go; none was tried here.

The violations after pass 1, from the router's report of that pass
(``route_drc.rpt-1.rpt``), over the macros of the extracted layout's DEF
(``flow/drc_map.py``): 4,821 on M2, 2,575 on M3, 1,476 on M4; by kind
4,583 end-of-line keep-out, 2,033 metal spacing, 1,071 shorts. They lie
between the shadow row and the bank row, densest at y 100 to 120 um
(289 to 547 in each 20 um square from x 40 to 180 um), and hardly any over
the notch strip or the corner:

.. image:: 2026-12-26_second_pass_drc.png
   :alt: Router violations after the second pass, red dots over the standard-cell area between the shadow-queue row and the bank row, densest just under the bank row's left two thirds

The same layout's cells (``flow/picture.py`` on its DEF):

.. image:: 2026-12-26_second_pass.png
   :alt: Cells of the routed layout after the second pass, packed between the shadow row and the bank row over the left part, the corner east of the bank row nearly empty, the notch shaded

Extraction of the second pass
-----------------------------

The database after pass 1 (no fill, 9,661 violations) went through the
final stage (``flow/final.tcl``: extraction with the kit's rules, timing
at SS and FF, 7 min 37 s at 12 threads, 3.4 GB). This is a route with
violations, not a finished layout:

=========================================  ==================  ==================
figure                                     this route, pass 1  router pass record
=========================================  ==================  ==================
router violations                          9,661               48,583 (one pass)
setup with scan_en held (ps / TNS ns)      -127.9 / -33.6      -469.9 / -194.7
setup, scan_en free (ps)                   -240.9              -469.9
hold (ps / TNS ns)                         -49.0 / -1.16       -92.3 / -3.95
slew / capacitance violations              424 / 0             1,409 / 11
flop clock pins at SS (ps)                 331.7 to 413.5      389 to 516
                                           (mean 357.9)        (mean 418)
macro clock pins at SS (ps)                307.8 to 359.0      up to 425
=========================================  ==================  ==================

The worst setup endpoints with ``scan_en`` held (a separate session on
the same database and parasitics at SS) are the write crossbar's bank
data registers (``bank_wdata[266]`` -127.9 ps, 14 of the worst 30), the
CXL.io place 3 clock-gate enables (-100.2 ps) and CXL.cache's ``data``
registers (-88.9 ps); no output port is among the worst 30. The hold
misses are the replay engine's scan input (``read_beat[9]`` SI, -49.0 ps)
and the PHY beat registers (``beat_data``, -16.7 to -34.9 ps), which the
flow leaves to the ECO stage. The flops' insertion tops the 400 ps target
by 13.5 ps on these wires, and its spread (sinks 307.8 to 413.5 ps) is
over the 100 ps skew target.

A density cap on that band, at placement
----------------------------------------

The flow can now cap the cell density of given boxes for global placement
(``PLACE_DENSITY_CAPS``, none in the flow). Two caps on the box x 20 to
200 um, y 80 to 120 um were placed (the flow of the commit that adds the
setting, six threads each, side by side), and the cell area per 20 um square read
from the legal placement:

=========================================  ===============  ===============  ===============
figure                                     flow (9572809)   cap 50%          cap 40%
=========================================  ===============  ===============  ===============
cell area in the box                       50%              28%              23%
busiest 20 um squares                      54 to 62%        52 to 64%        53 to 65%
setup after placement repair (ps, ns TNS)  -74.3 / -122.8   -116.9 / -362.0  -146.7 / -456.4
design area (um2)                          38,127           38,269           38,291
=========================================  ===============  ===============  ===============

Setup here is the flow's placement report, ``scan_en`` free. The placer
empties the box far below its cap and packs the cells just as tightly
south of it (x 60 to 80, y 20 to 60 um joins the busiest squares), at
a cost of 43 to 72 ps. Neither was routed; the band's crowding needs a
change in where the units stand, not a cap.

What was not run
----------------

The router's passes from 2 on, fill, GDS, the ECO stage, the views, the
sign-off run and the latencies on a final netlist; a placement change for
the band at y 80 to 120 um beyond the two caps above; B and C together. The second pass's
extraction is of an unfilled layout with 9,661 violations.
