Same flow record
================

The RTL before the arrival status repairs (that of e9ed7ca) and the RTL
after them and their mend (that of main, unchanged since ce8daea) through
synthesis, placement and the clock tree with one and the same flow, from
clean build folders, on one machine on one day. The flow is that of main
(86e4062) in both; only the RTL (``rtl/`` and the file list of
``design.json``) was taken from e9ed7ca, in a worktree outside the
repository. Each tree stage was then run once more on the same placement
with ``CTS_HOLD_ALLOW_SETUP=1``, the tree stage of b19ffe0, which is the
only difference of the flow of b19ffe0 from main's up to the tree. Setup is
at SS with ``scan_en`` held.

Runs
----

- ``make cts THREADS=8 BACKEND_THREADS=8`` in each build folder, side by
  side; the tree stage with ``CTS_HOLD_ALLOW_SETUP=1`` in a copy of each
  folder at the same threads.
- ``make report REPORT_DB=.../4_cts.odb SCAN_HELD=1 REPORT_PATHS=30`` on
  each tree (propagated clocks, port budgets from the built tree) and on
  each ``3_place.odb`` for the groups.

The RTL of e9ed7ca reproduced its earlier figures exactly: -2.163 ps at the
end of placement repair and, with the tree stage of b19ffe0, -62.8 ps
(TNS -3.39 ns) after the tree (cell access record, du2 of b19ffe0). The RTL
of main reproduced those of the late selects record (+0.02 ps, -52.5 ps
and -83.2 ps).

Figures
-------

==============================================  ======================  ======================
figure                                          RTL of e9ed7ca          RTL of main (ce8daea)
==============================================  ======================  ======================
cells at synthesis                              80,422                  81,490
setup repair at placement, its own figure       -2.163 ps (2            +0.024 ps (0
                                                endpoints)              endpoints)
legal placement, ``make report``                -8.4 ps (TNS            -2.0 ps (TNS
                                                -0.091 ns)              -0.005 ns)
tree, flow of main: setup                       -60.0 ps (TNS           -52.5 ps (TNS
                                                -2.38 ns)               -1.72 ns)
tree, flow of main: hold after its repair       -29.9 ps                -10.6 ps
tree of b19ffe0: setup                          -62.8 ps (TNS           -83.2 ps (TNS
                                                -3.39 ns)               -4.30 ns)
tree of b19ffe0: hold after its repair          -29.7 ps                -10.7 ps
hold buffers of the tree's repair (its limit)   9,986                   10,064
cells after the tree                            103,631                 104,493
==============================================  ======================  ======================

Worst groups
------------

Legal placement (worst slack, endpoints):

- e9ed7ca: ``piece_seq`` into ``read_index`` -8.4 ps (5), into
  ``desc_left`` -7.4 ps (2), into ``read_hold`` -6.6 ps (2), into
  ``desc_seq`` -6.3 ps (5); ``replay_half_valid`` into ``write_conflict``
  -3.9 ps.
- main: ``replay_age`` into ``write_conflict`` -2.0 ps (1), the queue tail
  into ``desc_seq`` -1.6 ps (1), ``piece_count`` into ``desc_seq`` -0.9 ps
  (1), ``piece_channel`` into ``read_index`` -0.2 ps (1).

After the tree, flow of main:

- e9ed7ca: ``beat_data`` into the syndrome's ``norm_s0`` -60.0 ps (4) and
  ``syndrome_s0_residue`` -47.1 ps (12); ``replay_half_index`` into bank
  data -33.0 ps (45); ``piece_seq`` into ``read_index`` -31.3 ps (6);
  ``cancel_armed`` into ``write_conflict`` -30.1 ps (6); ``piece_seq`` into
  ``desc_seq`` -28.5 ps (14).
- main: ``beat_data`` into ``norm_s0`` -52.5 ps (6),
  ``syndrome_s1_residue`` -44.3 ps (20), ``syndrome_s0_residue`` -41.8 ps
  (22); ``correct_d2`` into bank data -25.6 ps (42); ``norm_s1`` -25.1 ps
  (4); CXL.io ``place_free`` into the CXL.cache place gates -22.5 ps (7);
  ``piece_count`` into ``desc_left`` -21.2 ps (4); the rewind mask into
  ``read_at_prev`` -2.1 ps (1).

After the tree of b19ffe0:

- e9ed7ca: ``beat_data`` into ``syndrome_s1_residue`` -62.8 ps (23),
  ``norm_s0`` -62.0 ps (6), ``syndrome_s0_residue`` -49.0 ps (17),
  ``norm_s1`` -40.7 ps (7); CXL.mem ``busy`` into its data -37.4 ps; then
  the same groups as with the flow of main.
- main: ``beat_data`` into ``norm_s0`` -83.2 ps (12),
  ``syndrome_s1_residue`` -80.8 ps (38), ``syndrome_s0_residue`` -72.5 ps
  (46), ``norm_s1`` -55.8 ps (10); then the same groups as with the flow
  of main, from ``correct_d2`` (-25.6 ps) down.

The worst path of main with the tree of b19ffe0 (``beat_data[44]`` into
``norm_s0[9]``, read in full with ``report_checks``) carries three hold
buffers of the tree's repair, 139 ps between them, on the beat register's
own net: the syndrome's XOR tree shares that net with the next flop of the
scan chain (``beat_data[36]/SI``, the shift path, which the tree's hold
repair times with ``scan_en`` free), a shadow RAM's write data (50 ps of
hold) and a CRC field register. With ``-allow_setup_violations`` the repair
buffers the shared net; without it the same hold is mended on the short
branches, and the syndrome keeps its setup. The repairs' own logic reads the
same in both tree stages.

Outcome
-------

With one and the same flow, the flow of main, the RTL of main is no worse
than the RTL of e9ed7ca at either point: +0.024 ps against -2.163 ps at the
end of placement repair, and -52.5 ps (TNS -1.72 ns) against -60.0 ps (TNS
-2.38 ns) after the tree, with hold -10.6 ps against -29.9 ps. With the tree
stage of b19ffe0 it is worse after the tree, -83.2 ps (TNS -4.30 ns) against
-62.8 ps (TNS -3.39 ns), and all of the difference lies in the syndrome's
groups from ``beat_data``, logic that the repairs did not change, delayed by
hold buffers on the beat registers' shared nets; e9ed7ca loses 2.8 ps to the
same buffers there. No RTL was changed on this record.

Not checked
-----------

- One placement per RTL; the spread of the tree's figures over seeds or
  thread counts was not run.
- The tree stage of b19ffe0 on main's placement was not read further than
  the worst path; which hold endpoint placed each buffer was not listed.
