Detailed routing and the first whole sign-off run
=================================================

Runs: ``make route-from-guides BACKEND_THREADS=14`` from the saved
global-route guides of the backend record, then ``make final``,
``make views`` and ``make own-checks THREADS=8`` (the whole sign-off run with
``--record``, then the own checks), on commit 1650d96: the frozen RTL
50bc634 on the floorplan of 20ba2ec, with the clock tree and global route of
the backend record. Every figure that rests on the SRAM views is an
estimate.

Detailed route
--------------

The router's first pass took 65 minutes at 14 threads and left 135,952
violations. Its peak memory reached 46 GB of the machine's 47 GB, so a 24 GB
swap file was added to the machine (outside the repository) while it ran. A
twelve-pass run was stopped at 30% of its second pass, where the count was
still 124,834, because twelve passes of about an hour each could not end in
the session. The route then ran again with ``DRT_END_ITERATION = 1`` (two
passes, since the count starts at 0), which is now the flow's setting:

=============================  ==========  ==========  ====================
run                            wall time   peak RSS    violations at end
=============================  ==========  ==========  ====================
12 passes, stopped in pass 2   1 h 39 min  46 GB       124,834 (at 30%)
2 passes                       2 h 44 min  48.9 GB     99,760
=============================  ==========  ==========  ====================

The two-pass route's violations by layer (router's count):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2553      0   2025      0    299      0    150      0
   EOL                  0   3892      0   3538      0   2005      0    815      0    200      0     53
   Metal Spacing      118   2484      0   5042      0   1336      0    731      0    213      0     54
   Recheck              5    309      0    198      0     17      0      0      0      0      0      0
   Short                0  10742   1020   8105    195   5370    248   1822     58    720     38     82
   eolKeepOut           0  15744      0  11721      0  12112      0   4398      0   1187      0    159

``make drc-map`` reads the router's report (47,095 markers: the report keeps
at most 10,000 of each type) and counts them in 20 um squares. Nearly all lie
in the band right under the bank row, between x = 40 and 220 um, where one
square holds up to 5,596 markers, against a few dozen elsewhere:

.. code-block:: text

   drc_map:  120     0   290   194  2258  2473  5596  4247  5177  2696  3193   878   940   506   118    54    20    18
   drc_map:  100     0    37   200   555  1071  2282  2203  3005  1255   333   164   123   108   308     0     0     0
   drc_map:   80     0    30   108   133   301  1042   631  1021   330   123    63    68    74     3     0     0     0
   drc_map:   60    15    28    61   102   121    82    83   208    91    39    31    48    46     8     0     0     0

.. image:: 2026-12-25_route_drc.png

That band is the crowded one of the design review's fault F1 (bins up to
95% full under the row), which holds the read crossbar and the wires into
the bank pins. Global route saw no overflow there, since its derates (M2
0.2, M3 0.1, 0.05 above) leave the local pin access out. The fix belongs in
the floorplan and placement (a lower density under the row, the corner east
of bank 15 given rows), not in more router passes.

Final layout
------------

``make final`` wrote the database, DEF, netlist, parasitics and the GDS
(35 s in KLayout; the SRAMs are empty boxes, as their kit has no layout).
OpenROAD's own timing on the extracted parasitics, with ``scan_en`` free:

.. code-block:: text

   final: setup WNS -1231.3 ps, TNS -3841561.5 ps
   final: hold WNS -119.3 ps, TNS -97071.8 ps
   final: 1695 slew, 6 capacitance violations

``check_antennas`` found no violation. The clock tree on the extracted
layout (rising edge, ps):

=============================  ==========  =============  ==========  =============
pins                           SS mean     SS range       FF mean     FF range
=============================  ==========  =============  ==========  =============
macros (32)                    491.9       425.1 - 604.5  311.2       252.0 - 412.4
read_xbar (600)                481.3       458.9 - 522.0  283.6       267.4 - 312.3
all flops (14739)              448.2       385.2 - 571.4  263.9       222.3 - 363.4
=============================  ==========  =============  ==========  =============

``report_clock_skew`` gives 487.6 ps on ``clk`` (from a write-crossbar flop
to a bank's clock pin) and 109.4 ps on ``reg_clk``.

Hand-off views
--------------

``make views`` wrote the LEF, netlist, SDC, GDS and one Liberty view a
corner, each corner in a session of its own from the constraints without
``set_driving_cell``. Their sessions read setup -1,223.8, -614.9 and
-369.9 ps and hold -119.3, -112.1 and -105.2 ps at SS, TT and FF.

Whole sign-off run
------------------

``make own-checks THREADS=8`` ran ``signoff run signoff/flitrx.toml -j 8
--record`` on the routed layout (65 minutes). Its verdict line and the open
checks, shortened:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 947 s
           fail shorts: 1162 shorts: VDD to VSS to _000035_ to _000171_, cache_data[149] to net7732, ...
   OPEN  electrical   1 of 13 items passed, 1379 s
           fail slew/func/SS: 1695 pins over; worst fanout_buffer_2150/A 1.117 ns (at most 0.32)
   OPEN  slack        26 of 36 items passed, 1386 s
           fail setup/func/SS: -1.2313 ns (at least 0), u_credit_return.gen_channel[0].read_index[0]_reg/QN
                to u_chan_io.gen_place[2].u_gate.u_icg/ENA; 6290 of 32668 endpoints miss
           fail hold/func/SS: -0.11929 ns (at least 0), u_chan_mem.gen_place[1].stored[69]_reg/QN
                to u_chan_cache.gen_place[3].stored[108]_reg/SI; 3197 of 32638 endpoints miss
   OPEN  ir           0 of 2 items passed, 2315 s
           fail drop/VDD: 8.5717 % (at most 3), 60 mV at u_shadow_queue.g_ram[3].u_ram.u_macro (108.184, 27.936)
   OPEN  clocks       11 of 16 items passed, 3052 s
           fail port_skew/func/SS/clk: 0.12326 ns (at most 0.05), u_chan_cache.data[236]_reg/CLK at 0.5714
           fail slew/func/TT: 300.89 ps (at most 60), u_chan_cache.gen_place[1].stored[253]_reg/CLK
   OPEN  drc          3 of 18 items passed, 3880 s
           note: the deck ran on 194 of the die's 968 windows; --seed draws others
   OPEN  routing      3 of 40 items passed, 3921 s
   SIGNOFF FAIL flitrx (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement, macros, grid,
     antenna, power, corners, parasitics, record; open: structure, crossings, routing, ir, drc, lvs, slack,
     clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every failed check failed only on its pending row, which said that no
routed layout existed: gatesim (every bench run on the synthesized and the
final netlist), equiv, rtl (2 of 48,956 compare points on random cycles),
placement, macros, grid, antenna, power (196.4 mW), corners and parasitics
pass on this layout, and their rows are removed. The bench, coverage,
mutants (26 of 30 and 20 of 20), size (81,363 cells), sdc, constrained,
exceptions and goals passed. structure and crossings were open for two
faults of the configuration: 16 write-data bits that the 16-bit registers
ignore were not listed, and the crossing entries named registers without
the ``_reg`` of the final netlist (51 crossings unlisted). With both
mended, ``signoff run --only structure,crossings`` on the same layout
passes both apart from their stale rows, which are removed too.

=====================  ==========================================================
open check             figure on this layout
=====================  ==========================================================
routing                81,804 rule violations (shorts between 24,878 net pairs), 0 opens
drc                    7,609 markers in 15 rules that stock blocks do not break (194 of 968 windows)
lvs                    1,162 shorts, VDD to VSS among them
ir                     8.57% on VDD and 8.93% on VSS (at most 3%)
slack                  setup -1.231 / -0.620 / -0.378 ns and hold -0.119 / -0.112 / -0.105 ns at SS / TT / FF
clocks                 port skew 123 ps at SS (at most 50), clock slew 300.9 ps at TT (at most 60)
electrical             1,695 slew and 5 capacitance violations at SS
=====================  ==========================================================

The routing, DRC, LVS and drop figures follow from the unfinished route.
The slack, clock and slew figures are those of the frozen read side (see
the backend record): the re-pipelined read side of 687df6f removes its
long paths at placement (timing record of this date) and is the next
design to route, on a floorplan that relieves the band under the bank row.

Own checks
----------

After the sign-off run, ``make own-checks`` ran the project's checks on the
final database and netlist:

======================  ======  ==============================================================
check                   result  figure
======================  ======  ==============================================================
scan shift              pass    16 of 16 chains return 428 bits (14 x 983, 977 and 66 flops)
four-state reset        pass    no control output unknown after the minimum resets
floorplan, final        pass    16 of 16 items; L utilization 54.0% (at most 62%), SLVT 1.2%
                                (1,251 of 106,415 cells)
clock tree              fail    clk skew 217.4 / 200.4 / 190.0 ps (at most 100), insertion up to
                                609.9 / 485.7 / 415.8 ps (at most 400) at SS / TT / FF; reg_clk
                                skew at most 10.7 ps
clock slew              fail    no clock-path limit in either SDC, so nothing is judged; worst clk
                                slew 319.6 ps at SS (a CXL.cache place register)
final-netlist latency   pass    slot_latency 8 (bound 8), cancel_latency 6 (bound 7) over 12
                                runs from 4 starts
======================  ======  ==============================================================

The longest clock path ends at bank 7's clock pin and the shortest at a
write-crossbar flop, so the skew is that of the macro branch against the
register leaves, as in the backend record.
