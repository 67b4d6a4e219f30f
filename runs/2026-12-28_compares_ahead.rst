Compares-ahead record
=====================

Two faults of the RTL of 5d68589, both brought by the arrival status
repairs, and the flow run of the mended RTL (7405bda). Cycle names are the
specification's: F is the cycle of a flit's beat 3, L that of a half's last
beat.

SEQ_DROP and a rejected correction
----------------------------------

For a half 0 on the replay path the tracker's class is that of the number
the replay engine gives it after correction. The SEQ_DROP term added by the
last repair (``flit4_live_ok0`` with the class behind E) used that class, so
when the flit's correction was then rejected (uncorrectable, or a failing
corrected-half check) the half was counted by a number it never had. A half
0 on the replay path is now classified at F+3 by the number it passed its
CRC with (``table_seq0`` of its slot); one released on the live path keeps
the class stored at its L+1, because by F+3 its own half 1 has moved E past
it. A first version that classified every half 0 at F+3 counted every clean
flit (``clean_mix`` read 236 against 0) and was not kept. The other uses of
the corrected number and class (``flit_bad``, ``flit_good``,
``flit_dropped``, the committed-class drop, ``event_corrected``,
``status_seq``) were read: each is taken only for a flit whose correction
is applied, or with a class stored from the live path.

The new case ``rejected_correction_case`` of ``tb/flitrx_tb.sv`` drives the
input of the report: flit A numbered E with flit byte 200 XORed with 0x5A
(half 1 corrected, A committed), twelve idle cycles before it, and flit B
numbered E+1 directly behind it with bytes 142 and 151 XORed with 0x7D and
0x7F, so that code 1's locator points at flit byte 1 and the corrected half
0 fails its check. A second instance makes A uncorrectable (bytes 30 and 33
XORed with 0x11), so B is ahead of E. The case decodes both patterns with
the model's FEC before sending them, checks the arrivals' cycles and paths,
and reads SEQ_DROP, UNCORRECTABLE, RETRY and CORRECTED exactly. It ends the
retry run and runs alone as ``+test=rejected_correction`` (five clean flits
first, so that A is 5 and B is 6 as in the report). The transmitter model
gained a per-flit XOR pattern, and its SEQ_DROP expectation for a bad flit
is now exact for a half 0 of E or ahead.

============================  ===========  ==========================  ====================
read                          expected     RTL of 5d68589              7405bda
============================  ===========  ==========================  ====================
SEQ_DROP after B              0            1 (both instances)          0
SEQ_DROP after the resends    0            1 (both instances)          0
UNCORRECTABLE, RETRY,         1, 1, 1;     as expected                 as expected
CORRECTED                     ahead 2, 2,
                              0
retry run                     pass         4 error lines, fail         pass
twelve runs                   12 pass      11 pass                     12 pass
============================  ===========  ==========================  ====================

The build of 5d68589 used that commit's RTL with the new bench, so it also
lacks the timing change below; every failing line is a SEQ_DROP read.

Compares a cycle ahead
----------------------

In the placement of df2ebc3 the repairs' own paths were the worst groups
(read with ``make report SCAN_HELD=1`` on ``3_place.odb``):

====================================================================  =========  =========
group (start -> end)                                                  slack      endpoints
====================================================================  =========  =========
``u_write_xbar.rewind_mask -> u_read_sched.bank_row``                 -48.5 ps   6
``u_write_xbar.rewind_mask -> u_read_sched.ptr_hot``                  -46.1 ps   13
``u_write_xbar.piece_seq -> u_credit_return.desc_left``               -44.2 ps   3
``u_flit_tracker.status_tag -> u_credit_return...read_committed``     -38.2 ps   2
====================================================================  =========  =========

The full paths show why. The rewind's drop (``rewind_valid`` and the mask)
fed the whole descriptor queue and, through ``read_index == tail``, the
read scheduler's pointer selects, with 300 ps of fanout buffers and wire
between them. The status tag reached the descriptor queue through 120 ps
of wire, was compared with ``piece_tag``, ``tail_tag`` and ``prev_tag``,
and the compare then fanned out through 250 ps of buffers into the read
position's selects and the 64 committed flags. ``piece_seq`` went through
its own buffer tree (it loads the 192 stored numbers) into the 10-bit
compare that decides ``opens``.

Every one of these compares now has its operands a cycle early, so the
result is kept in a register that an assertion holds to the compare it
replaces:

- The tracker gives ``status_next_tag`` (the ``status_tag`` of the next
  cycle, its ``flit4_slot``) and ``write_release_match``, the match of each
  release's tag with it. The write crossbar keeps ``piece_status_match``
  beside ``piece_tag`` and gives ``piece_seq_next``.
- The descriptor queue keeps ``tail_tag_match``, ``prev_tag_match`` and
  ``tail_seq_match``, and the read position's place against the tail
  (``read_in_tail``, ``read_at_prev``) as two more bits of the position
  that the grant count selects. ``rewind_read`` is then the AND of three
  registers, and ``desc_tag`` is the tail's or the previous entry's tag,
  since only those can be uncommitted (an assertion holds an uncommitted
  read entry to them). The next entry is read from arrays shifted by one,
  so ``read_index`` needs no adder in front of the 64-way selects.
- The tracker picks the release tag without the live CRC result, which
  arrives last (an assertion holds that a half in the release class on the
  live path never meets a replay release).

Each new assertion and unit-test check was seen failing on a mutated copy
outside the repository: the place registers, the three matches, the
uncommitted-entry rule (with ``commit_prev`` stuck at 0) and the tracker's
candidate rule fail as assertions in the read-side and control benches,
``piece_status_match`` fails in the block bench's descriptor queue, and the
control test's checks of ``piece_status_match`` and ``piece_seq_next`` fail
at cycles 28 and 27.

Flow run
--------

The committed flow (settings of b19ffe0) was run from a clean build folder,
``make global-route THREADS=8 BACKEND_THREADS=10``. A first placement, of the
change without the number match and the tracker's tag pick, is the middle
column. Setup is with ``scan_en`` held.

==========================================  ====================  ====================  ====================
figure                                      df2ebc3               first version         7405bda
==========================================  ====================  ====================  ====================
cells at synthesis                          79,899                80,617                80,573
setup at placement, repair's own figure     -40.8 ps (243)        -31.7 ps (110)        -19.7 ps (75)
tree: setup                                 -88.9 ps (TNS         not run               -99.1 ps (TNS
                                            -21.3 ns)                                   -10.06 ns)
tree: hold after its repair                 -17.1 ps                                    -14.5 ps
global route                                0 overflow, 1,250 s                         0 overflow, 1,637 s
on its parasitics, before repair            -258.5 ps (TNS                              -237.3 ps (TNS
                                            -101.6 ns), hold                            -32.4 ns), hold
                                            -97.2 ps                                    -51.6 ps
after repair on them                        -125.0 ps (TNS                              -168.9 ps (TNS
                                            -8.97 ns), hold                             -18.7 ns), hold
                                            -87.2 ps                                    -15.2 ps (29 min
                                                                                        of repair)
router's first pass                         29,854 violations                           28,491 violations
extracted, no repair after the route        -149.5 ps, hold                             -221.2 ps (TNS
                                            -67.0 ps                                    -37.7 ns), hold
                                                                                        -18.8 ps
==========================================  ====================  ====================  ====================

The RTL before the repairs (e9ed7ca, du2 of the cell access record) read
-2.2 ps (2 endpoints) at placement and -62.8 ps (TNS -3.39 ns) after the
tree with the same flow, so neither figure is back yet. At placement the
repairs' groups are gone from the failing list (the nearest,
``status_cancel`` into ``read_committed``, at -3.1 ps, and no rewind
group). What is left lies in logic that the repairs did not touch:

====================================================================  =========  =========
group at placement (start -> end)                                     slack      endpoints
====================================================================  =========  =========
``u_credit_return...head -> u_credit_return...occupancy``             -19.9 ps   2
``u_rx_ingress.live_half_index -> u_write_xbar.held_b_lanes``         -17.7 ps   41
``u_credit_return...read_index -> u_credit_return.desc_left``         -12.9 ps   6
``u_chan_cache.place_free -> u_credit_return.desc_left``              -10.1 ps   1
====================================================================  =========  =========

The first is the queue head's 64-way select of the committed flags into
the retire decision and a ripple adder on the occupancy, driven by a head
flop of the smallest size with 238 ps of slew. The second is the live load
into the write crossbar's held lanes through three fanout trees. After the
tree the worst groups are the front end's syndrome (``beat_data`` into
``fec_syndrome.norm_s0``, -99.1 ps, with four hold buffers of the tree's
hold repair on the shared net near the driver), ``io_ready`` into the
CXL.io place clock gates (-90.0 ps), and ``chan_mem`` place data
(-50.7 ps); the repairs' nearest is ``piece_channel`` into ``read_hold`` at
-30.2 ps.

The hold repair of the flow is allowed to break setup
(``-allow_setup_violations``). The tree stage was run once more on the same
placement with that option taken out, in a copy of the flow outside the
repository: -86.0 ps (TNS -4.60 ns) after the tree, hold -15.8 ps (9,978
buffers, its limit). Its worst group is then ``io_ready`` into the place
clock gates. That flow was not taken into this layout, so it stands as a
finding for the next run.

The router's first pass (``make route-from-guides DRT_END_ITERATION=0``,
ten threads) took 1 h 53 min and left 28,491 violations, against 29,854 on
df2ebc3; its peak was 46.6 GB by its own count and 47.8 GB resident for
the stage. By type: 8,579 end-of-line keep-out, 3,898 metal spacing, 3,750
shorts, 1,636 end-of-line spacing, 1,035 cut spacing, and 9,393 windows
left to recheck; 14,001 of them on M2. They lie over the standard cells
between the shadow and bank rows as before
(``runs/2026-12-28_compares_ahead_pass1_drc.png``, drawn by
``flow/drc_map.py`` from the final DEF and the router's report):

.. image:: 2026-12-28_compares_ahead_pass1_drc.png

``make final DRT_END_ITERATION=0`` then wrote ``final.odb``, the GDS and the
extracted parasitics (6 min 13 s): setup -221.2 ps with ``scan_en`` held
(TNS -37.7 ns), hold -18.8 ps, 529 slew violations. The sign-off command
ran in three parts, each with its own folder: ``--only gatesim,equiv,rtl``,
``--only`` the layout, timing and structure checks without routing and
drc, and ``--only routing,drc``.

=============  ============================================================
check          result
=============  ============================================================
gatesim        pass, 24 of 24 runs on the synthesised and final netlists
equiv, rtl     pass
others         pass: lock, size, structure, placement, grid, crossings,
               macros, parasitics, corners, power, exceptions,
               constrained, sdc
antenna        n/a (the kit has no antenna rules)
lvs            open: 1,645 shorts, VDD to VSS among them (the router's
               shorts)
slack          open: setup -221.2 ps at SS (1,088 of 33,850 endpoints, TNS
               -36.6 ns; the tracker's ``replay5_index`` into the write
               crossbar's bank data the worst), -6.1 ps at TT (``io_ready``
               into a CXL.io place clock gate), output setup -76.4 ps
               (``io_data[217]``); hold met at SS, -13.2 and -18.8 ps at TT
               and FF (a scan input of the CXL.cache place data), in both
               modes
electrical     open: slew over on 529, 170 and 118 pins at SS, TT and FF
               (worst 0.705 ns, at most 0.32), capacitance on one pin
               (48.1 fF, at most 46.1)
clocks         open: clock slew 128.2 ps at TT on 7 of 15,337 pins (at most
               60); port skew passes
ir             open: static drop 3.30% on VDD and 3.35% on VSS (at most 3),
               by the shadow row at (114, 31) um
routing, drc   not finished: stopped at the end of the session
=============  ============================================================

Against df2ebc3's first pass: lvs shorts 1,645 against 1,721, port skew now
within its limit (84.4 ps before), clock slew 128.2 ps against 209.3 ps,
hold -18.8 ps against -67.0 ps, and setup -221.2 ps against -149.5 ps. The
worst setup path runs from the tracker's replay path into the write
crossbar's bank data, as on df2ebc3, so the loss there is not in the
repaired logic; it was not read further.

While the sign-off ran, ``make drc-map`` was started without
``DRT_END_ITERATION=0``, so make took the route stage as stale and ran
``flow/route.tcl`` again from the tree's database; its global route
stopped on 39 overflows in 14 cells. It wrote only ``5_route.log`` and
``5_1_grt_congested.odb``, after ``final.odb`` and the GDS, so the
sign-off's inputs were not touched, but the router's log of the first pass
was overwritten; its figures above were read from it before.

Not checked
-----------

- The setup figures at placement and after the tree are still worse than
  on the RTL before the arrival status repairs (-19.7 against -2.2 ps,
  -99.1 against -62.8 ps); the groups that hold them are in logic that the
  repairs did not touch, and no change was made to them.
- The sign-off's routing and drc checks (stopped), its rebuilt, levels,
  goals, faults and record checks, and the project's own checks
  (``make own-checks``). There is no routed layout of 7405bda without
  violations, and no ECO was run on this one.
- The tree stage without ``-allow_setup_violations`` was run once, on this
  placement, outside the repository, and not carried through global route.
