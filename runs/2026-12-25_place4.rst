Bank row by class, and the route of the RTL step
================================================

The third placement record left global route after the tree at 2,382
overflow, all of it under the middle of the bank row and along the notch
strip. Read from the placed database of f5973b6, every bank read bit had
its one gate 110 to 200 um away: lane ``l`` of the read crossbar gathers
banks ``l``, ``l+4``, ``l+8`` and ``l+12``, which stood across the whole
row, and each of the 2,048 write data pins had its own lane select. So the
512 read lane bits and the 512 write lane bits each ran the length of the
row, and met at its middle.

Runs are at six threads, two at a time, unless said otherwise. Figures are
at SS with 5% OCV and the 30 ps setup uncertainty, on estimated wires.
"Scan_en held" means the functional mode as sign-off times it; the flow
itself leaves ``scan_en`` free.

Class order and class-order write lanes
---------------------------------------

Two changes were judged at placement and global route after placement
(three congestion iterations, the route stage's layer adjustments):

* the bank row in class order (``BANK_ORDER = class``): banks 0 4 8 12 in
  the west quarter, then 1 5 9 13, 2 6 10 14 and 3 7 11 15, so that a read
  lane gathers from two neighbouring pairs (floorplan only, RTL of
  23dda2f);
* as well, the write lanes registered in class order, rotated ahead of the
  register, so that bank ``b`` takes lane ``b mod 4`` with no select
  (96c74d6).

=======================================  ==========  ===========  ============
figure                                   f5973b6     class order  and write
                                                                  lanes
=======================================  ==========  ===========  ============
cells at synthesis                       78,381      78,381       76,468
setup once legal (ps), scan_en free      -118.2      -18.0        -25.8
TNS once legal (ns)                      -0.136      -0.099       -0.628
global route overflow, 3 iterations      4,186       1,688        9
global route time (s)                    n/a         238          145
=======================================  ==========  ===========  ============

.. code-block:: text

   class order and write lanes, global route after placement
   M2   1106485   348737   31.52%   3 / 0 / 6
   M3   1866813   784622   42.03%   0 / 0 / 0
   M4   1429769   467008   32.66%   1 / 0 / 3
   Total 8727507  2606132  29.86%   4 / 0 / 9

Both are kept (96c74d6). The tree of that placement routed globally with no
overflow (0 congested cells after the route stage's own iterations, 342 s).

Review and the fixes it led to
------------------------------

The change was reviewed on those databases (design review, Bank row by
class). It found the floorplan check pairing the banks by name (CI would
have failed on all eight pairs) and judging a fixed outline's utilization
against the target, and the rotation's select missing setup after the tree
by 63.9 ps from the live load's decode. Both checks are fixed (4340528); the
bad case of the floorplan check now also turns one bank the wrong way and
fails on it. The class is now worked out for the live and the replay source
from their own registers and picked by the replay load (ea53e2f).

After the tree, the worst paths ended at the channel FIFO places' clock
gates, for example:

.. code-block:: text

   u_read_sched.ptr_hot[33]_reg/CLK       467.6 ps (register tree leaf)
   u_chan_io.gen_place[2].u_gate.u_icg/ENA   1235.2 ps arrival
   u_chan_io.gen_place[2].u_gate.u_icg/CLK   1203.5 ps, library setup 92.0
   slack                                  -153.8 ps
   the gate's 256 flops                   403 to 421 ps

The gate's own clock came 210 ps ahead of its flops, the depth of the tree
under it, and its enable lost that much. Each place now has a gate for
every 32 bits (ea53e2f, 77,327 cells).

The flow's setup repair also worked on the wrong endpoint. With
``scan_en`` free, its paths to the clock gates' SE pins were the worst
(-229 ps after the tree), and repair at 0% TNS stopped on them. Neither
sign-off mode times them, since both hold ``scan_en``. Setup repair now
runs with ``scan_en`` held at 0, and hold repair with it free (4340528).
The placement's own report, with ``scan_en`` free, then reads -78.0 ps /
-132.9 ns from those paths alone; held, it reads -2.4 ps / -4.6 ps.

The placed layout of ea53e2f (``make picture``), with the class-ordered
bank row under the north edge and the notch in the lower right:

.. image:: 2026-12-25_place4.png

After the tree
--------------

==============================================  ==============  ==============
after the tree, SS, scan_en held                96c74d6         ea53e2f
==============================================  ==============  ==============
setup repair                                    worst endpoint, 10% TNS,
                                                scan_en free    scan_en held
setup WNS (ps)                                  -153.8          -81.0
setup TNS (ns)                                  -34.0           -5.44
worst clock gate enable (ps)                    -153.8          -47.8
write lane register inputs failing              125 (-63.9)     54 (-31.7)
hold endpoints found / buffers                  6,061 / 4,819   18,863 / 9,785
hold WNS at FF (ps)                             -13.2           -10.0
flop clock latency (ps)                         n/a             375 to 470
bank and shadow clock pins (ps)                 n/a             355 to 423
==============================================  ==============  ==============

The hold repair of ea53e2f has a 25 ps margin and 10% of the cells, and
stopped at that limit. Its 9,785 buffers cost 14 ps of setup (-67.0 ps
after setup repair). The placement of 96c74d6 built again in the main
folder came out different (-22.4 ps once legal, against -25.8): two
syntheses of one RTL gave the same cells but 436 lines of different net
names. Its tree, with the setup repair held at the worst endpoint but
``scan_en`` held, read -169.1 ps / -18.6 ns.

Still failing after the tree of ea53e2f: the ``chan_io`` data selects
(-81.0 ps, 80 endpoints), ``fec_syndrome`` (-67.1 ps), ``chan_mem``
(-46.9 ps), the ``chan_io`` place gates (-47.8 ps), ``credit_return``
(-36.4 ps), ``read_sched`` (-35.4 ps) and the write lane register
(-31.7 ps).

Not checked: the class order at 12 to 15 banks in the flow, setup at TT and
FF, and the channel output budgets (design review K6) after the new tree.

Global and detailed route of ea53e2f
------------------------------------

The route stage ran on the tree of ea53e2f with the flow of 2cf3c47, at 12
threads (``BACKEND_THREADS=12`` on the command line; the committed default
is 6): global route, repair on its parasitics (setup only, at 10% TNS), fill
and detailed route.

.. code-block:: text

   route: 0 congested global-route cells
   route: global route done after 469 s
   route: global route: setup with scan_en held WNS -105.9 ps, TNS -19035.1 ps
   route: global route: hold WNS -35.9 ps, TNS -2235.9 ps
   route: global route: 373 slew, 0 capacitance violations
   route: repair done after 1318 s
   route: after repair: setup with scan_en held WNS -64.9 ps, TNS -4868.9 ps
   route: after repair: hold WNS -18.6 ps, TNS -1096.6 ps
   route: after repair: 123 slew, 0 capacitance violations

Global route used 1,771,752 um of wire. Read again from the repaired
database on placement estimates (scan_en free for hold), 116 endpoints miss
hold, 104 of them the ``rx_ingress`` beat registers behind the ``phy_data``
inputs, and the channel outputs keep +7.7 ps (``io_data[104]``) and
+19.6 ps (``cache_data[175]``) with ``scan_en`` held.

Detailed routing then ran its first pass:

==========  ============  ===========  ===========
progress    elapsed       violations   memory (GB)
==========  ============  ===========  ===========
10%         3 min 50 s    0            27.6
20%         6 min 36 s    11,972       38.1
50%         19 min 35 s   23,064       41.7
70%         39 min 20 s   31,392       47.1
90%         63 min 6 s    31,460       47.3
==========  ============  ===========  ===========

The process reached 48.8 GB of resident memory (``/usr/bin/time``) on the
machine's 47 GiB, and from 70% on it used swap and slowed down. It was
stopped at 90% of its first pass, after 1 h 35 min in all, because its
later passes could not have ended in this session. So there is no routed
layout of the current RTL yet, and nothing below global route was judged.

The violations came in steps (0 to 11,972 between 10% and 20%, then two
more steps at 50% and 70%), so a few batches of the router's work hold
them. The router's report was not written, so where they lie is not known.
For comparison, the frozen design's first pass left 135,952 at 14 threads.

Two things change for the next route. The memory grew by about 3.4 GB a
thread, so the route runs at the committed 6 threads (about 28 GB by that
rate, not measured). And the repaired global route is now saved with its
guides before detailed routing (5_1_grt_guides.odb, 1b291e6), so that a
detailed route can start over without the 30 minutes before it; the
global route of the tree of ea53e2f was run again with that change to
write it, and gave the same figures as the first (0 congested cells in
470 s, -105.9 ps and -35.9 ps before repair, -64.9 ps and -18.6 ps
after). The commits after it change
only comments in the RTL and a warning in the floorplan script, but the
stages' content stamps follow them, so ``make`` starts again from synthesis
unless it is told to keep the databases (``make -o``).
