Class-order route
=================

The fourth placement record left a global route after the tree with no
overflow (2cf3c47, RTL of ea53e2f) and a first detailed route that was
stopped for memory. This record is the detailed route of that global
route, started each time from its saved guides
(``make route-from-guides``), on the synthesis and placement of 2cf3c47.
Nothing in these runs was repaired after the route, and no final stage,
extraction or sign-off run was made from them.

Router passes and memory
------------------------

The first run was made at eight threads with the flow's 64 passes. Its
first pass ended with 47,469 violations after 1 h 40 min (pin access took
7 min more before it). A pass of that length with that many violations
could not reach the end in the session, and its memory stood at the
machine's limit, so it was stopped at the start of its second pass. The
second run, at twelve threads with ``DRT_END_ITERATION = 1`` (two passes),
repeated the first pass exactly: the same counts at every tenth of the
pass and the same 47,469 at its end, so the pass does not depend on the
thread count.

==============================  =======  ==========  ===================  ================
run                             threads  passes run  violations           peak resident
==============================  =======  ==========  ===================  ================
64 passes, stopped in pass 2    8        1           47,469 after pass 1  45.8 GiB, no swap
2 passes, stopped in pass 2     12       1.4         37,253 at 40% of     46.4 GiB and
                                                     pass 2               7.0 GB of swap
==============================  =======  ==========  ===================  ================

The first pass took 1 h 40 min at eight threads and 1 h 2 min at twelve.
The second pass of the twelve-thread run went from 47,469 to 37,291 in its
first fifth and stood at 37,253 from 30% to 40%, after 47 minutes, when it
was stopped: with the machine in swap, the pass would have ended past the
time left for the session's own checks. So neither run wrote a routed
database or a violation report, and where the violations lie is not known
from these runs. The flow now writes the router's report after every pass
(00d5287), but the router wrote none after the first pass of the second
run, so a report comes at the end of a pass after the first at the
earliest.

Peak memory hardly depends on the thread count: the router's own figure
was 47.0 GB at eight threads and 47.7 GB at twelve, against the machine's
47 GiB. At eight threads the process reached 45.8 GiB resident and the
machine did not swap. At twelve it went into swap in the first pass (1.9 GB
at its end, 7.0 GB in the second pass). Resident sizes were sampled once a
minute with ``ps``. The committed
``BACKEND_THREADS`` stays at six, which was not run; by these figures it
would need about the same 45 GiB. The estimate of 3.4 GB a thread in the
fourth placement record was wrong, because most of the memory is not per
thread.

Violations
----------

The first pass's violations by type and layer (router's count, identical
in both runs):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    685      0    635      0    108      0     57      0
   EOL                  0   2434      0    770      0    491      0     84      0     20      0      4
   Metal Spacing      218   1209      0   3121      0   1282      0    556      0    130      0     31
   Recheck             16   4135      0   2794      0   1094      0    428      0    130      0     22
   Short                0   3741    198   1494     40   1107     63    437     32    278     19     42
   eolKeepOut           0  13908      0   2631      0   2492      0    438      0     83      0     12

Against the frozen design's route (route record, 1650d96: 135,952 after
the first pass, with the same kinds of violation) the count is a third,
and the end-of-line keep-out on M2 is still the largest single kind. The
count rose in three steps of about 11,000, 11,000 and 8,000 at 20%, 50%
and 70% of the pass, and stood still in between.

Cell density
------------

``python3 scripts/density_map.py`` on the saved global route gives the
standard-cell utilization per 20 um square (fill, decap and tap cells left
out; a dot is a square under the bank row's macros; rows from the top):

.. code-block:: text

    200   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   3   1   1   0   0
    180   0   0   .   0   .   0   .   0   .   0   .   .   0   0   0   .   0   4   1   1   0   0
    160   0   0   .   0   .   0   .   0   .   0   .   .   0   0   0   .   0   0   0   0   0   0
    140   0   0   .   0   .   0   .   0   .   0   .   .   0   0   0   .   0   0   0   0   0   0
    120   2  27  53  55  61  62  73  57  52  50  42  48  27  14  11  11   1   0   0   0   0   0
    100   0  36  62  66  63  62  65  66  66  55  47  48  47  13   3   2   3   2   0   0   0   0
     80   1  29  61  54  53  55  60  58  62  54  48  43  61  10   0   0   0   0   0   0   0   0
     60   0  46  51  54  55  55  55  54  56  52  46  43  54   8   0   0   0   0   0   0   0   0
     40   0  35  58  57  58  57  57  56  53  46  44  43  54   9   0   0   0   0   0   0   0   0
     20   0  26  46  54  50  55  65  61  51  57  60  47  37   5   0   0   0   0   0   0   0   0
      0   1   6  29  42  39  34  47  28   9  33  26   5   2   0   0   0   0   0   0   0   0   0

The cells stand at 45 to 73% in most squares between the shadow row and
the bank row (x 40 to 260 um, y 0 to 132 um), while the corner of the L
east of the bank row (x 350 to 440 um, y 110 to 220 um) holds 0 to 4%, and
the strip over the notch under the row's class 3 quarter (x 264 to 350 um)
at most 3%. Over the L as a whole the cells take 15,187 um2 of the
50,724 um2 left by the macros (30%), but the placement density target is
0.62, so the global placer packs them to that target near their pins and
leaves the rest empty. Every cell pin in ASAP7 is reached from M2, so
crowded cells load M2 first, and the end-of-line keep-out on M2 is the
largest kind of violation. That the violations lie in the dense squares
is a reading of these two figures, not a measurement, since no report
placed them.

A lower density target
----------------------

The obvious change, a lower placement density target, was tried at
placement and global route after placement (three congestion iterations,
the route stage's layer adjustments) on a clean-checkout build of 1aa4547
at the committed four threads. The placer takes no target under 0.46 on
this floorplan (its minimum feasible density, so 0.40 and 0.45 both ran
at 0.46):

=========================================  ============  ============
figure                                     target 0.62   target 0.46
=========================================  ============  ============
setup with scan_en held (ps), legal        -3.5          -188.5
TNS with scan_en held (ns)                 -0.023        -98.0
hold (ps)                                  -13.5         -8.4
busiest 20 um square (%)                   67            59
most squares between the rows (%)          45 to 60      33 to 45
corner east of the bank row (%)            0 to 4        3 to 14
global route usage, M2 to M7               30.2%         36.0%
global route overflow                      23            26
=========================================  ============  ============

Both placements, drawn by ``make picture`` from the clean-checkout builds
of 1aa4547 (cells in light blue, macros dark, the notch shaded, pins in
red):

.. image:: 2026-12-26_place_density_0_62.png
   :alt: Placement at the density target of 0.62, cells packed between the shadow row and the bank row, the corner east of the bank row nearly empty

.. image:: 2026-12-26_place_density_0_46.png
   :alt: Placement at the density target of 0.46, cells spread over the whole L including the corner east of the bank row

The cells spread as asked, but the wire grew by a fifth and setup lost
185 ps, which repair at placement did not win back. So the density target
stays at 0.62, and the crowding has to be relieved where it is, for example
with more padding on the cells of the densest squares or by moving whole
units into the corner, and judged the same way before a route is started.

What was not run
----------------

No final stage, extraction, timing, ECO, views or sign-off run was made of
these routes. The 0.46 placement had no clock tree or route, and the
corner's density cap (0.3) was not changed.
