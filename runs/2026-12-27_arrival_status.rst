Arrival status record
=====================

Four faults of the RTL of e9ed7ca, each given with a legal input sequence
that shows it, each now shown by a directed bench case that fails on that
RTL and passes on the mended one, and the flow run of the mended RTL. Cycle names
are the specification's: F is the cycle of a flit's beat 3, L that of a
half's last beat.

Faults and cases
----------------

The cases are tasks of ``tb/flitrx_tb.sv``. The retry run
(``test=retry``) ends with ``later_arrival_case``, ``behind_drop_case`` and
``discard_end_case``, and the seq_wrap run (``test=seq_wrap``) with
``old_flit_rewind_case``. Each group also runs alone as ``+test=arrival_status``,
``old_flit_rewind``, ``behind_drop`` and ``discard_end``, outside the twelve
runs of design.json (the sign-off's design check allows at most twelve).
The bench's model judges outputs and credits as in every run, and the
counter and register cases read exact values.

.. list-table::
   :header-rows: 1

   * - fault
     - case
     - RTL of e9ed7ca (case run alone)
     - mended
   * - a status of E, given to flit E+1 ahead of E, commits the copy of E
       released behind it
     - E uncorrectable (half 0 fails), E+1 clean four cycles later, the copy
       of E directly behind it; once clean, once with a cancel of the copy
     - 10 error lines: the copy's half 0 offered with committed = 1 from F+14,
       its status in F+18; 1,028 CXL.io slot credits returned against 1,026 due
     - passes
   * - a cancel of flit n+1024 jumps the read pointer over flit n's unread
       slots
     - flit n with 7 slots in each half on a stalled channel, 1,023 empty
       flits, flit n+1024 cancelled after its half 0 wrote the same channel;
       on CXL.cache and on CXL.io
     - 22 error lines: flit n's half 1 slots 2 to 7 replaced by the reissue
     - passes
   * - ``SEQ_DROP`` misses a half 0 behind E in a bad flit
     - a duplicate of flit n (E = n+1) twenty cycles later with half 1
       uncorrectable, or cut at beat 2 or 3; clean and corrected duplicates as
       controls (2 each)
     - SEQ_DROP 0 against 1 in the three bad cases; 2 in the controls
     - passes
   * - discard mode outlives the awaited flit
     - E uncorrectable, E+1 clean and ahead, the copy of E behind it with a
       half 1 error, then a 60-cycle pause in which EXPECTED_SEQ is read
     - ``EXPECTED_SEQ`` 0x10001 against 0x00001
     - passes

Each case checks first that its cycles came out as planned (for the first,
E, E+1 and the copy end in F, F+8 and F+12). The transmitter model gained
what the cases need: a restart without the usual gap of four cycles, a
pause, duplicates with an error pattern or a cut, and no replay for a retry
of its next new flit. In the retry run on the old RTL the first case leaves
the run undrained, and the later cases still report their SEQ_DROP errors
before the watchdog ends the run at 100 us.

The mend
--------

The status of an arrival ahead of E, or of an uncorrectable or cut one,
carries the number E. The read side matched statuses by number, so such a
status committed what a later arrival of E had released. Every released
half now carries the flit slot of the arrival that released it (4 bits),
and every status the slot of the arrival it decides. Only arrivals a few
cycles apart have uncommitted slots, so the slot alone names the arrival:
the output FIFOs (``status_match``, ``alloc_match``) and the descriptor
queue (``piece_commit``, ``commit_tail``, ``commit_prev``) compare it in
place of the number. Replayed halves are committed at release.

The read scheduler rewound a channel's read pointer whenever the entry
being read had the cancelled number. The descriptor queue now tells it
when that entry is the dropped one, by index. A cancelled half 0 always
opens the tail entry of each channel it wrote, and nothing behind it is
released before the rewind, so the drop needs no number either; an
assertion holds the dropped tail to the rewind's number, non-empty and
uncommitted. The bench now builds with ``--assert``, so the RTL's
assertions run in all twelve runs. The other matches by number were read
against an older flit and a later arrival of the same number: ``flit_done``
(E advances at its half 1, so no later arrival of the number releases
anything, and an older complete entry is only marked complete again) and
the opening of an entry (a complete tail of the same number opens a new
one).

The tracker counted a half 0 behind E only when the whole flit was dropped,
and it kept discard mode when the retry of an earlier flit was decided in
the cycle in which the awaited flit's half 0 passed. It now counts a half 0
whose CRC passed with the class behind E in any flit, and a good flit
clears discard mode at its F+4.

The first version of the mend (0b1945a) compared number and tag. Its
placement (flow of b19ffe0, eight threads) ended setup repair at -46.8 ps
with ``scan_en`` held, against -2.2 ps for the same flow on the RTL
before, and the worst groups, read on ``3_place.odb`` with ``make report
SCAN_HELD=1``, were the new compares:

====================================================================  =========  =========
group (start -> end)                                                  slack      endpoints
====================================================================  =========  =========
``u_flit_tracker.rewind_seq -> u_read_sched.write_conflict``          -47.4 ps   2
``u_flit_tracker.rewind_seq -> u_read_sched.bank_row``                -45.1 ps   6
``u_chan_mem.busy -> u_chan_mem.data``                                -39.3 ps   92
``u_flit_tracker.status_seq -> u_credit_return...read_committed``     -36.7 ps   1
====================================================================  =========  =========

That run was stopped in its clock-tree stage, and d5a5ea3 compares the
4-bit tag alone and drops the rewind's number compare (79,985 cells at
synthesis against 80,803). Tags repeat every 16 flit slots, though, and the
sign-off's coverage then showed the descriptor queue's commit of the entry
before the tail reached for the first time: the status of an arrival that
released nothing on a channel matched an older committed entry of the same
slot and moved the committed total back to the tail's start. The new case
``stale_tag_case`` (seq_wrap run; alone as ``+test=stale_tag``) shows it:
on d5a5ea3 a stalled CXL.io ends with 1,034 of 1,036 slot credits
returned. In df2ebc3 the tail and the entry before it match only while they
wait for their status, and the case passes. The flow run below is of
df2ebc3; the run of d5a5ea3 was stopped in its placement.

Corrected halves in the latency figure
--------------------------------------

The model no longer counts a half that failed its CRC as contended, so
every corrected half without other contention is checked against the
8-cycle bound (ec49978). Over the twelve runs 130 such halves were counted
(crc_errors 16, retry 7, seq_wrap 1, registers 104, replay_rate 2), none
above 8, and ``bench_max_slot_latency`` stays 8. The Murphi pipeline model
checks the same bound without its exception for failed halves and passes
with 3,633,755 states in 70 s.

Function group
--------------

``make signoff-function SIGNOFF_CORES=6`` on the working tree of 0b1945a
with ec49978's bench: lock, design, bench (12 of 12), coverage (99.78% of
lines, 99.57% of branches) and mutants (26 of 30, and 18 of 20 in control
with one proved equivalent) pass, with the same six survivors as before at
moved lines.

Flow run of df2ebc3
-------------------

The committed flow (settings of b19ffe0, the twenty-one hard-access masters
left out, repair after global route on) was run from a clean build folder,
``make global-route THREADS=8 BACKEND_THREADS=10``, then ``make
route-from-guides DRT_END_ITERATION=0`` for the router's first pass alone.
Figures are at SS. The last column is du2, the same flow on the RTL of
ea53e2f (cell access record), which had no repair after global route.

==========================================  ==========================  ===================
figure                                      df2ebc3                     du2 (ea53e2f)
==========================================  ==========================  ===================
cells at synthesis                          79,899                      80,422
setup at placement, repair's own figure     -40.8 ps (243 endpoints)    -2.2 ps (2)
setup after placement, ``scan_en`` free     -61.1 ps                    -68.2 ps
tree: setup with ``scan_en`` held           -88.9 ps (TNS -21.3 ns)     -62.8 ps (-3.39 ns)
tree: hold after its repair                 -17.1 ps (TNS -0.28 ns;     -29.7 ps (-0.69 ns;
                                            9,918 buffers, its limit)   9,986, its limit)
tree: slew violations                       55                          0
tree: flop insertion at SS                  315.5 to 436.3 ps           n/a
                                            (mean 369.3)
global route                                0 overflow, 1,250 s         0 overflow, 18 min
                                            at ten threads              at twelve
global route parasitics, before repair      -258.5 ps (TNS -101.6 ns),  not run
(``scan_en`` held; hold)                    hold -97.2 ps
after repair on them                        -125.0 ps (TNS -8.97 ns),   not run
                                            hold -87.2 ps (-5.77 ns),
                                            150 slew violations
==========================================  ==========================  ===================

The placement was read with ``make report SCAN_HELD=1`` on ``3_place.odb``:
its worst groups are ``rewind_mask`` in the write crossbar to the read
scheduler's pointers (-48.5 ps, the rewind's decision now passing through
the descriptor queue), ``piece_seq`` to the descriptor queue's
``desc_left`` (-44.2 ps, logic that this change did not touch), and
``status_tag`` to ``read_committed`` (-38.2 ps). After the tree the same
report puts the tracker's ``replay3_valid`` through the write crossbar's
next-cycle write banks into ``read_sched.write_conflict`` first (-67.1 ps),
then ``chan_cache`` place data (-54.6 ps), and the rewind's group at
-13.2 ps. The repair at global route had not been run with this flow
before, so there is no figure of the same stage to compare with; the
crossing record's tree (9572809) read -80.0 ps after the same repair. The
early sign-off on the global route's database (``signoff run --early
build/flitrx/5_1_grt.odb``) passes lock, placement, exceptions, constrained
and sdc.

The router's first pass on that global route (``make route-from-guides
DRT_END_ITERATION=0``, ten threads) took 1 h 50 min and left 29,854
violations, against 30,690 for du (five masters left out, RTL of
ea53e2f); at its halfway mark it had 12,040, against du2's 10,845. Its peak
was 46.5 GB by its own count and 47.6 GB resident for the stage on the
47 GiB machine; the read-side unit bench and the formal checks ran beside
it in its first hour. Its report lists 29,562 entries, 10,000 of them windows left
to recheck, and by type 9,142 end-of-line keep-out, 3,852 metal spacing,
3,678 shorts, 1,645 end-of-line spacing, 1,011 cut spacing and 234 cut
shorts; by layer 14,717 on M2 and 6,583 on M3. They cover the standard
cells between the shadow row and the bank row, as in the cell access
record, and the notch and the area east of the bank row are clear
(``runs/2026-12-27_arrival_status_pass1_drc.png``, drawn by
``flow/drc_map.py`` from the pass's DEF and report):

.. image:: 2026-12-27_arrival_status_pass1_drc.png

No later pass or ECO was run on this layout. Its database after the
first pass is kept in the build folder (``drt_snapshots/drt_iter0.odb``
and ``5_route.odb`` with fill), from which ``make route-resume`` continues.
The stage of the ECO scripts (``make eco``, ``make eco-route``) was last
run on the stepped route record's layout (970fe42) and was not run here.

Sign-off on the first pass's layout
-----------------------------------

``make final DRT_END_ITERATION=0`` wrote ``final.odb``, the GDS and the
extracted parasitics from that pass (6 min 14 s). Extracted, with no
repair after the route: setup -149.5 ps with ``scan_en`` held (TNS
-21.6 ns), hold -67.0 ps, 271 slew violations. The sign-off command then
ran in two parts, each with its own folder: ``--only gatesim,equiv,rtl``
and ``--only`` the layout, timing and structure checks (lock, placement,
macros, grid, routing, antenna, drc, lvs, ir, power, corners, parasitics,
slack, clocks, electrical, sdc, constrained, exceptions, size, structure,
crossings, frozen).

=============  ============================================================
check          result
=============  ============================================================
gatesim        pass, 24 of 24 runs on the synthesised and final netlists
equiv          pass (final netlist against the synthesised one)
rtl            pass; 15,352 of 15,354 registers' next states proved, and no
               difference from the RTL in 64 random runs of 20,000 cycles
others         pass: size, structure, placement, crossings, grid, macros,
               power, parasitics, corners
antenna        n/a (the kit has no antenna rules)
lvs            open: 1,721 shorts, VDD to VSS among them (the router's
               3,678 shorts and the rest of its violations)
slack          open: setup -149.5 ps at SS (835 of 33,840 endpoints, TNS
               -22.0 ns; the tracker's ``replay5_valid`` into the write
               crossbar's bank data the worst), -14.3 ps at TT, output setup
               -18.3 ps (``cache_data[180]``); hold -31.6, -53.6 and
               -67.0 ps at SS, TT and FF (scan inputs of the bank data
               register), in both modes
electrical     open: slew over on 271, 24 and 18 pins at SS, TT and FF
               (worst 0.854 ns at a read crossbar lane register's D, at
               most 0.32)
clocks         open: port skew 84.4, 76.8 and 72.5 ps at SS, TT and FF (at
               most 50; one of 1,737 port registers over), clock slew
               209.3 ps at TT on 16 of 15,332 pins (at most 60)
ir             open: static drop 3.29% on VDD and 3.33% on VSS (at most 3),
               worst at (113.7, 31.1) um, by the shadow row
constraints    pass: sdc, constrained, exceptions
routing, drc   not finished: the run was stopped after 46 minutes with the
               routing check at its eighth tile and the DRC deck at 92 of
               194 windows, to end the session
=============  ============================================================

These stand against the frozen design's whole run (setup -1.231 ns, 1,162
shorts, slew over on 1,695 pins at SS, static drop 8.57% and 8.93%).

Not checked
-----------

- The sign-off's routing and drc checks on this layout (stopped before
  they ended), and its rebuilt, levels, goals, faults and record checks,
  which were not in either part; the project's own checks (make
  own-checks), among them the final-netlist latencies and the clock tree's
  skew. There is no routed layout of df2ebc3 without violations.
- Whether the timing loss after the tree (TNS -21.3 ns against -3.39 ns on
  the RTL before) comes from this change or from the placement and repair
  varying between netlists: the worst groups after the tree lie in logic
  that the change did not touch, but no run isolated it.
- The mutant that the draw of df2ebc3 added sits in a branch that is never
  taken; 25 of 30 is one under the bar and stands as a pending row.

