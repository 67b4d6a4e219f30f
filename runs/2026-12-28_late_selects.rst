Late selects record
===================

The RTL of ce8daea with the flow of that commit, from a clean build folder,
after the compares-ahead record left the setup at placement and after the
tree short of the RTL before the arrival status repairs (-2.2 ps and
-62.8 ps, TNS -3.39 ns, with ``scan_en`` held). Cycle names are the
specification's.

Changes
-------

The groups that held those figures on 7405bda were read as full paths
(``report_checks`` on ``3_place.odb`` and on ``4_cts.odb`` with propagated
clocks):

- The queue head's committed flag: a head flop of the smallest size (238 ps
  of slew) selected one of 64 flags, and synthesis put a ripple adder for
  the occupancy after the select of the retire. The head is now also kept
  one-hot (``head_hot``, held to ``head`` by an assertion), so the flag is
  an AND-OR, and the occupancy's +1, -1 and -2 are made from its register
  (kept nets) before the retire and drop pick one.
- Run B's lanes in the write crossbar: the live load chose the runs, whose
  first-run length then chose among four lane sets for 512 bits, behind
  three fanout trees. The first slot of run B is now decoded with each
  descriptor into a one-hot register, live and replay, and picked by the
  replay load as the data is (an assertion holds it to the runs' decode).
- ``io_ready`` into the CXL.io head place's clock gates (-90.0 ps after the
  tree): one OR3x1 (136 ps) drove the wire to eight gates. Each head gate now
  takes ready through an OR of its own (``chan_out_gate_enable``, a module
  of its own so that synthesis, which maps with the hierarchy kept, leaves
  one per gate). The enable is the same: ``~out_valid | withdraw | ready``.
- The syndrome from ``beat_data`` (-99.1 ps after the tree): four hold
  buffers of the tree's hold repair sat on the beat register's net that the
  syndrome's long paths share; the hold endpoints were a scan input
  (``beat_data[185]/SI``) and a shadow RAM's data input (50 ps of hold). The
  tree's hold repair now runs without ``-allow_setup_violations``
  (``CTS_HOLD_ALLOW_SETUP = 0``).

Each new assertion was seen failing on a mutated copy outside the
repository: ``head_hot`` rotated by two places fails in the read-side
bench, run B's pick stuck on the live register fails in the control test.
Bench 12 of 12, control unit test at 16/12/14 banks and smoke run,
read-side unit bench (seeds 1 to 3 at 12 to 16 banks) and ``chan_out_tb``,
and the formal run (9 of 9 tasks as required, 15 min) pass on ce8daea.

Flow run
--------

``make cts THREADS=8 BACKEND_THREADS=8``, then the tree stage once more on
the same placement with ``CTS_HOLD_ALLOW_SETUP=1`` (the flow of b19ffe0) in
a build folder outside the repository, at four threads. Setup with
``scan_en`` held.

==========================================  ====================  ====================  ====================
figure                                      7405bda, flow of      ce8daea, flow of      ce8daea, flow of
                                            b19ffe0               b19ffe0               ce8daea
==========================================  ====================  ====================  ====================
cells at synthesis                          80,573                81,490                81,490
setup repair at placement, its own figure   -19.7 ps (75)         +0.02 ps (0)          +0.02 ps (0)
placement, ``make report``                  not read              -2.0 ps (TNS          -2.0 ps (TNS
                                                                  -4.7 ps)              -4.7 ps)
tree: setup                                 -99.1 ps (TNS         -83.2 ps (TNS         -52.5 ps (TNS
                                            -10.06 ns)            -4.30 ns)             -1.72 ns)
tree: hold after its repair                 -14.5 ps              -10.7 ps              -10.6 ps
==========================================  ====================  ====================  ====================

So against the RTL before the repairs (-2.2 ps and -62.8 ps, TNS -3.39 ns)
the placement figure is met with the same flow, and the tree's figure is
met only with the tree's hold repair kept from breaking setup: with the
flow of b19ffe0 it reads -83.2 ps. After the tree the worst groups of the
committed flow are the syndrome from ``beat_data`` (-52.5 ps, 6 endpoints),
the replay engine's ``correct_d2`` into the write crossbar's bank data
(-25.6 ps), the CXL.io output's ``place_free`` into the CXL.cache place
gates (-22.5 ps) and ``piece_count`` into ``desc_left`` (-21.2 ps);
``io_ready`` reaches only ``chan_io.seq`` (-9.1 ps).

The placement of ce8daea (``make picture``, ``flow/picture.py`` on
``3_place.odb``; banks in the row at the top, the shadow RAMs at the foot,
the notch at the lower right):

.. image:: 2026-12-28_late_selects_place.png

Global route
------------

``make global-route THREADS=8 BACKEND_THREADS=10`` on that tree: no
overflow in 27 minutes (1,644 s), on its parasitics setup -283.6 ps (TNS
-51.3 ns) and hold -56.8 ps, 901 slew violations (-237.3 ps and -51.6 ps on
7405bda). The repair on those parasitics then stopped in its setup repair
with GRT-0183 (heap underflow in 3D maze routing) on
``clknet_0_u_chan_cache.gen_place[3].gen_slice[2].data_clk``, a gated clock
root net that carries the tree's non-default rule, and the stage wrote no
``5_1_grt.odb``. A second global route with the non-default rules taken
off all 733 nets that had one (a change outside the commits) ended with 18
congested cells and stopped on the flow's overflow limit. Neither was kept.

Not checked
-----------

- No global route with repair, no detailed route, no extraction and no
  sign-off run of the layout on the RTL of ce8daea: the routed figures of
  the README are of 7405bda.
- The tree stage with ``-allow_setup_violations`` taken out was compared on
  one placement only; its effect on hold after routing is not known.
- Mutants on ce8daea: 25 of 30 (bar 26) and 16 of 20 in control, with a new
  control survivor in ``head_hot`` that has no better test yet (Surviving
  mutants).
