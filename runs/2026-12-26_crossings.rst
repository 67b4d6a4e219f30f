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

The router started on C's repaired global route (``make route-from-guides``
on the flow of 9572809, twelve threads) with its new snapshots and
window-time lines. Its figures follow in this record's next section when
a pass has finished.
