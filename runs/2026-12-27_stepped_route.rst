Stepped route record
====================

The bank-row crossing record stopped the router 20 seconds into its third
pass, with 9,661 violations after its second, and kept the database of
that pass (``drt_snapshots/drt_iter1.odb``). This record continues that
route: first as ``make route-resume`` then did, then with the router
stepped, after an ECO round on the second pass's extracted parasitics.
Every run here had the machine to itself (CI ran once beside the ECO's
repair and the start of its route), at ten threads.

Resumed plainly
---------------

``make route-resume`` of b8c4e87 gave the snapshot to the routing stage
as a database with guides. The router set up in about 12 minutes, and
since every net already had wires it made its passes 0 to 2 incremental:
they route only nets without wires, but each still visits every window.
Its pass 0 had done 1,896 windows, 30% of the pass, after 23 minutes,
at 7.36 s of thread time a window, which is what the first pass of the
crossing record spent per window while routing everything (7.3 s over
6,105 windows). The router held 45.2 GB at that point. Three such passes
would have taken about four hours before the first repair pass, so the
run was stopped there.

The stepped router
------------------

OpenROAD's detailed router can be set up without running its passes
(``detailed_route -single_step_dr``) and then run one pass at a time
(``drt::step_dr`` with the pass's window size, offset, maze iterations,
costs and rip-up mode) and finished (``drt::step_end``).
``flow/drt_steps.tcl`` uses that: one incremental pass, which routes what
has no wires and finds the violations, then the router's default schedule
from its pass 3 on, whose passes rework only windows with violations. It
stops at a pass boundary on no violation, the last pass, a stop file or
a deadline, and the caller writes the database. ``make route-resume`` and
the ECO round's route both use it (7baab6c, ef2d6ee, 970fe42).

It was tried first on the flow scripts' gcd example (ASAP7): one router
pass left 9 violations; from that database the stepped router's
incremental pass read 13, and its first repair pass 0. The router's log
names that pass "1st guides tiles iteration", so its pass count goes on
between steps as in its own loop. Two things differ from the router's own
loop: it widens the window by up to a few gcells while windows keep
failing, and it writes a snapshot after each pass; the stepped router
does neither, so its state lives only in memory until it stops.

ECO round on the second pass
----------------------------

``make eco`` (970fe42) ran on the database after the second pass and its
extracted parasitics (the crossing record's final stage), with hold
repaired to a margin of 10 ps (``ECO_HOLD_MARGIN_PS``) rather than the
tree's 25: at 25 ps, 18,863 endpoints lay inside the margin after the
tree of the fourth placement record, and the repair on the global route's
parasitics had not ended in 30 minutes. The round took 5 min 57 s and
4.6 GB.

=========================================  =========================
figure                                     ECO round
=========================================  =========================
before: setup with scan_en held (ps / ns)  -127.9 / -33.6
before: hold (ps / ns)                     -49.0 / -1.16
before: slew / capacitance violations      424 / 0
repair_design                              137 slew nets, 168 buffers,
                                           22 cells resized
setup: failing endpoints, repaired         1,108, 110 (10%)
setup WNS in repair's own report (ps)      -100.2 before, -33.5 after
cells resized for setup                    911 (828 threshold swaps),
                                           8 cloned
hold: failing endpoints, buffers           410, 615
hold WNS in repair's own report (ps)       -49.0 before, +10.0 after
cells new or resized, most moved           1,652, 11.6 um
nets whose wires were removed              3,492
=========================================  =========================

The repair's setup and hold figures count the changed nets at wire-load
estimates (EST-0027), since only the kept nets have extracted parasitics;
the figure that counts is the extraction after routing. The 3,492 nets
include those of the 828 cells that only changed threshold voltage. In
the kit's LEFs the L, R and SL twins of each of the 212 cells differ
only in the implant layer's name, so those nets needed no new wires; the
ECO keeps them since 7f19bb9.

Stepped route of the ECO
------------------------

The ECO's database (``6_1_eco_grt.odb``) went to the stepped router in a
session of its own, at ten threads:

=========================================  =========================
figure                                     stepped route
=========================================  =========================
set-up time                                7 min 26 s
incremental pass: violations               24,266
incremental pass: time (CPU)               1 h 20 min 46 s (12 h 54 min)
router's peak memory (its own report)      47.7 GB
system swap in use                         up to 4 GB
=========================================  =========================

At 20 and 30% of its incremental pass the plain resume had counted 3,968
and 3,979 violations and this route 8,503 and 8,514, so the round's
changes more than doubled the violations that the pass found; the plain
resume's own total was not reached.

Its first repair pass (the schedule's pass 3: 7-gcell windows at offset
0, DRC cost 8, marker cost 32) then took 2 h 14 min 41 s (21 h 36 min
CPU) and left 10,232 violations, peak 47.8 GB; the system had up to 8 GB
of swap in use during it. The stop file, set during that pass, ended the
route at its boundary; the router wrote its database
(``6_eco_unfilled.odb``, kept for ``make eco-route``), the fill was
placed, and ``6_eco.odb`` went through the final stage (``flow/final.tcl``
with ``FINAL_SOURCE=6_eco``, 8 min 25 s at ten threads, 3.5 GB).

=========================================  ==================  ==================
figure                                     second pass         ECO, first repair
                                           (crossing record)   pass (this record)
=========================================  ==================  ==================
router violations                          9,661               10,232
shorts                                     1,071               4,632
end-of-line keep-out                       4,583               2,780
on M2 / M3 / M4 / M5 and M6                4,821 / 2,575 /     2,098 / 2,643 /
                                           1,476 / not read    2,448 / 1,765
setup with scan_en held (ps / TNS ns)      -127.9 / -33.6      -76.6 / -6.82
setup, scan_en free (ps)                   -240.9              -244.3
hold, the worse of SS and FF (ps)          -49.0 (TNS -1.16)   +7.2
slew / capacitance violations              424 / 0             88 / 0
flop clock pins at SS (ps)                 331.7 to 413.5      333.0 to 413.2
macro clock pins at SS (ps)                307.8 to 359.0      308.8 to 359.8
=========================================  ==================  ==================

The round met hold and halved setup on routed parasitics, but the
layout it gives still has 10,232 router violations, and the extraction
reads their shorts as well. With ``scan_en`` free the worst endpoints are
still the clock gates' SE pins, which the sign-off's functional mode
holds. By kind the repair pass left 4,632 shorts, 2,780 end-of-line
keep-outs, 1,258 metal spacing and 1,089 cut spacing (V3 540), more of
them on M3 to M6 than after the second pass: the nets that the round
routed again were routed by the incremental pass's three maze
iterations, which leave shorts for the repair passes.

The violations lie where the second pass left them, between the shadow
row and the bank row, densest at y 80 to 120 um (up to 872 in one 20 um
square, x 120 to 140 um, y 100 to 120 um), and they line up along the
repair windows' edges; the schedule's next passes shift the windows by
one gcell each:

.. image:: 2026-12-27_eco_pass3_drc.png
   :alt: Router violations after the ECO round's first repair pass, red dots between the shadow-queue row and the bank row, densest under the bank row's left two thirds, many of them in rows and columns along the repair windows' edges

The filled layout (``flow/picture.py`` on its DEF) shows only the
outline, the macros, the pins and the fill, which now covers every row:

.. image:: 2026-12-27_eco_pass3.png
   :alt: Filled layout after the ECO round: the L outline with the notch at the lower right shaded, the bank row along the north edge, the shadow row in the south, fill over every row, pins in red

What this route shows
---------------------

A repair pass over this band takes over two hours at ten threads and
removed 58% of the violations it started from, 14,034 of 24,266. The
crossing record's full passes took 1 h 06 min and 1 h 46 min. At that
rate the route would need several more passes, each over an hour, to get
near zero, and every resumed session first spends about 1 h 20 min on
the incremental pass that finds the violations again. The ECO round's
changes (615 hold buffers and 1,652 cells in all, 3,492 nets routed
again) are a small part of the problem: the second pass alone had left
9,661.

The cause stays the one the crossing record found: about 50% cell area
in the band at y 80 to 120 um, with most of the three channels' and the
write crossbar's registers there. Neither a placement with a free site
beside every cell (router pass record) nor density caps on the band
(crossing record) helped enough at placement. The placer's routability
mode (``PLACE_ROUTABILITY = 1``, e5c8a5a) on the same floorplan changed
nothing at global placement: it ended at the same iteration (454) with
the same cell area and no inflation (+0.00%), as its own congestion
estimate finds nothing to relieve, and the placed database it wrote is
byte for byte the flow's. The placement of the held crossings
(9572809, read with ``scripts/density_map.py``) holds 41 to 57% in every
20 um square from x 40 to 260 um and y 40 to 120 um, so the band at y 80
to 120 um is hardly denser than the rest; what sets it apart is the wiring between the
channels' and the write crossbar's registers there, the bank row above
and the north-edge pins. The corner east of the bank row and the strip
over the notch hold 0 to 11%. Not tried: placing the channel FIFOs and the
write crossbar's registers apart from each other, or using the corner. The route goes on with ``make
eco-route`` from ``6_eco_unfilled.odb`` in the build folder that ran it,
which a later session may not have.

Runs
----

Each run at ten threads on the 47 GiB machine; the ECO and its route
from worktrees of 970fe42 (the route script of 7baab6c and ef2d6ee is
the same), with make's ``-o`` on the stages before the final one and ``MAKE=true``
(so that the ECO rule's own final stage, which would rebuild those
stages, did nothing), in an experiment folder that holds the crossing
record's databases.

- Plain resume: ``make route-resume RESUME_DB=.../drt_iter1.odb``
  (b8c4e87's rule), stopped at 30% of pass 0.
- Stepped resume: ``make route-resume`` of 7baab6c on the same
  database, stopped during its incremental pass in favour of the ECO
  round.
- ECO: ``make eco`` (970fe42, ``ECO_HOLD_MARGIN_PS`` 10) on the
  second pass's final database and parasitics, then its stepped route
  (``6_eco_route.log``), stopped by ``eco_stop`` after its first repair
  pass; the final stage after it with ``FINAL_SOURCE=6_eco``.
- Routability mode: ``make place PLACE_ROUTABILITY=1`` (e5c8a5a) on the
  held crossings' synthesis and floorplan, four threads, beside CI; its
  global placement compared with the flow's log, its ``3_place.odb`` with
  the flow's by ``cmp``.
