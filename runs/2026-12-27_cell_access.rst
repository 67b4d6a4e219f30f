Cell access record
==================

The band wiring record held back more of M2 to M4 in global route and
lowered the placement density, and the router's first pass still left
32,184 violations at best (e2, density 0.50), spread over all the
standard cells. This record reads that pass by window, by local density
and by cell master, finds five masters whose pins the router cannot
reach cleanly, and builds the RTL of main without them. Figures are at
SS with 5% OCV and the 30 ps setup uncertainty; every figure that rests
on the SRAM views is an estimate.

Where the first pass spends its time
------------------------------------

e2's first pass (flow of c61a69f, density 0.50, the flow's layer
adjustments, ten threads) logged 6,105 windows of 4 by 4 um in 16.8
thread hours (``flow/drt_time_map.py``). The time is very uneven: the
slowest 1% of the windows took 20% of it, the slowest 5% took 49% and the
slowest 10% took 63%; the median window took 2.9 s and the slowest 346 s
(x 139.6 to 143.6 um, y 99.8 to 103.7 um). The slow windows lie in the
band under the bank row (y 80 to 120 um, x 20 to 200 um) and south of
the shadow row's east end (x 180 to 260 um, y 0 to 20 um). Read on the
tree's database, the slowest windows hold 42 to 85% cells by area and 200
to 270 cell pins on 16 um2.

The router's layers
-------------------

``detailed_route -bottom_routing_layer`` stops with DRT-0509 in the
installed OpenROAD: the router takes its layers from
``set_routing_layers``, which the flow sets to M2 to M7 for signals. The
database after e2's first pass, written as DEF, has no signal wire on
M1, M8 or M9; its M1 entries are the pin vias.

Violations by local density
---------------------------

``flow/drc_by_master.py`` (``make drc-masters``) reads a database and a
router report and puts each violation on M1, M2, V1 or V2 into the cell
that holds it. On e2's report after the first pass (21,042 violations and
8,066 windows left to recheck; the tree's database), by 4 um square:

==================  =======  ======================
cell density        squares  violations a square
==================  =======  ======================
under 10%           189      1.8
10 to 20%           344      3.0
20 to 30%           160      5.6
30 to 40%           452      7.4
40 to 50%           811      10.0
50 to 60%           398      11.4
60 to 70%           91       15.9
70 to 80%           37       18.1
80 to 90%           11       25.5
==================  =======  ======================

So density counts, but even squares at 30 to 40% carry seven violations
each, and 79% of the 12,937 violations on M1 to V2 lie inside logic
cells, which cover 15% of the rows (scan flops: 15% of them on 13%;
buffers: 2.7% on 7%).

Violations by cell master
-------------------------

Counted per instance, over the die and again in the squares at 40 to 60%
density only, so that where a master is placed does not decide its
figure:

============  =========  ==========  ==============  ======================
master        instances  violations  per instance    per instance at 40-60%
============  =========  ==========  ==============  ======================
AO221x1       1,279      2,031       1.588           1.642
OA222x2       2,071      1,651       0.797           0.804
AO222x2       909        860         0.946           1.149
AO32x1        1,745      1,119       0.641           0.669
OA211x2       1,862      766         0.411           0.482
AND3x1        1,462      251         0.172           0.226
AO21x1        9,285      1,583       0.170           0.170
SDFHx1        15,088     1,905       0.126           0.127
AO22x1        693        78          0.113           0.079
XNOR2x2       6,905      187         0.027           0.027
BUFx2         13,071     149         0.011           0.012
============  =========  ==========  ==============  ======================

Five masters, 7,866 instances after the tree (7% of its cells; 1,130 um2
of the 10,490 um2 of standard cells at synthesis), hold 6,427 of the 12,937 violations on
M1 to V2 (50%). Their kit layouts explain it: AO221x1 has its five input
pins as M1 bars 94 nm long on five neighbouring M1 tracks (x 0.072 to
0.288 um), each reaching only the M2 tracks at y 0.081 to 0.153 um, so
that five vias to M2 must sit within three M2 tracks and 0.22 um, where
end-of-line keep-out joins them; OA222x2, AO222x2 and AO32x1 repeat the
pattern with six pins. AO22x1, whose pins are L-shaped and longer, has a
twentieth of AO221x1's rate at the same density.

In the stepped route record's layout after its first repair pass
(10,232 violations, of which 2,200 on M1 to V2) the same five masters
still have five to ten times the rate of AO22x1 (AO221x1 0.116 and
AO222x2 0.117 against 0.009 per instance), so the repair passes do not
clear them either.

The five masters left out
-------------------------

The synthesis and every repair of the RTL of main were run with AO221x1,
AO222x2, OA222x2, AO32x1 and OA211x2 added to ``DONT_USE_CELLS`` and
``REPAIR_DONT_USE``, in a build folder of its own (du), with the flow of
this commit otherwise (placement density 0.62, the flow's layer
adjustments), no repair after global route (``GRT_REPAIR=0``), at eight
threads:

=========================================  ======================  ======================
figure                                     crossing record tree,   du (five masters
                                           cal1 global route       left out)
=========================================  ======================  ======================
cells at synthesis                         77,327                  79,345
standard-cell area at synthesis (um2)      10,490                  10,728
setup at placement, repair's own figure    not kept                -4.6 ps (3 endpoints)
setup after placement, ``scan_en`` free    -74.3 ps                -66.6 ps
tree: setup with ``scan_en`` held          -57.6 ps (TNS -2.18 ns) -47.1 ps (TNS -4.17 ns)
tree: hold after its repair                -4.8 ps                 -8.8 ps
tree: slew violations                      62                      29
tree: ungated and gated flop latency       359.7 and 366.8 ps      380.2 and 377.3 ps
global route time, overflow                51 min, 0 (8 threads,   25 min, 0 (8 threads)
                                           shared)
M3 guides, worst 20 um square              79% (14 over 70%)       76% (5 over 70%)
router's first pass at 20%                 7,829                   6,661
router's first pass at 30%                 7,868                   6,719
router's first pass at 50%                 14,851                  12,308
time to the 50% mark                       36 min (8 threads,      29 min (10 threads)
                                           shared)
router's first pass at its end             not run (stopped at     30,690 (1 h 44 min 45 s,
                                           50%)                    peak 45.2 GB)
=========================================  ======================  ======================

The tree's figures are the clock-tree stage's own (``flow/clock.tcl``),
on estimated wires; "setup after placement" is the placement stage's
last report, with ``scan_en`` free. The windows come in the same order on
the same die, so the counts at a mark compare; the times do not, since
cal1 shared the machine. e2 (density 0.50, ten threads alone) reached
its 50% mark at 13,863 in 32 min.

Left out, the five masters take 17% of the first pass's violations off
at its halfway mark at the flow's density, more than the density of 0.50
did (7%), with the tree's setup 10 ps better, its hold 4 ps worse and its
flop latency 10 to 20 ps longer (37a160e). The pass ended at 30,690
violations, against 32,184 for e2 and 44,535 for the crossing record; it
took as long as e2's (1 h 45 min against 1 h 48 min at ten threads).
Its second pass reached 10% of its windows in 26 min, beside CI and the
next run with up to 3 GB of swap in use, and was stopped there: it would
not have ended within the session, and the next netlist replaces du's.

Its violations after the pass (``flow/drc_map.py`` on the DEF of the
database that the router wrote after the pass) lie over all the standard cells, as e2's did:

.. image:: 2026-12-27_cell_access_pass1_drc.png
   :alt: Router violations after du's first pass, red dots over the whole of the logic between the shadow-queue row and the bank row, left of the notch, few over the macros and none in the notch

Their twins
-----------

The same reading of du's first pass shows where the logic went:
synthesis took the x2 sizes of two of the five instead, and those carry
the same pins.

============  =========  ==========  ==============  ======================
master        instances  violations  per instance    per instance at 40-60%
============  =========  ==========  ==============  ======================
AO221x2       1,796      3,413       1.900           1.981
SDFHx1        15,117     1,963       0.130           0.129
AO21x1        9,370      1,757       0.188           0.189
OA22x2        2,162      773         0.358           0.357
AO32x2        806        522         0.648           0.629
OAI22x1       2,029      362         0.178           0.188
AO22x1        2,794      318         0.114           0.103
OA21x2        5,465      297         0.054           0.056
XNOR2x2       6,920      242         0.035           0.034
============  =========  ==========  ==============  ======================

AO221x2 and AO32x2 hold 3,935 of du's 11,995 violations on M1 to V2
(33%). The kit's cell LEF gives the common cause: every one of these
masters has at least four inputs that are a single M1 bar no taller than
0.131 um (the measured AO221x1, AO221x2, AO222x2, OA222x2, AO32x1 and
AO32x2), where AO22x1 has one and OA21x2 two. ``flow/hard_access_cells.py``
lists every master of that kind in the kit's cell LEF (the same twenty in
the L, R and SL LEFs): the six above and fourteen that synthesis used
little or not at all (AO33x2 twice and OA33x2 eight times in du, the
AO331 to OA333 sizes never). The flow's
``HARD_ACCESS_CELLS`` is now those twenty and OA211x2, which has three such
pins and was left out on its measured rate. OA22x2 (0.36) and AO21x1
(0.19) stay: their other inputs are longer or L-shaped, and AO21x1 is the
most used logic master.

The flow with that list (du2, five threads, beside du's router)
synthesizes 80,422 cells, 10,790 um2 of standard cells (AO22x1 4,140,
OA22x2 2,995, AO21x1 10,270, OA21x2 4,516; none of the twenty-one).

Placement ran at five threads beside du's router, the tree and global
route at twelve once that router was stopped:

=========================================  ======================  ======================
figure                                     du (five left out)      du2 (twenty-one left
                                                                   out)
=========================================  ======================  ======================
cells at synthesis                         79,345                  80,422
standard-cell area at synthesis (um2)      10,728                  10,790
setup at placement, repair's own figure    -4.6 ps (3 endpoints)   -2.2 ps (2 endpoints)
setup after placement, ``scan_en`` free    -66.6 ps                -68.2 ps
tree: setup with ``scan_en`` held          -47.1 ps (TNS -4.17 ns) -62.8 ps (TNS -3.39 ns)
tree: hold after its repair                -8.8 ps (9,881          -29.7 ps (TNS -0.69 ns;
                                           buffers, the limit)     9,986 buffers, the limit)
tree: slew violations                      29                      0
tree: ungated and gated flop latency       380.2 and 377.3 ps      381.3 and 379.7 ps
global route time, overflow                25 min, 0 (8 threads)   18 min, 0 (12 threads)
M3 guides, worst 20 um square              76% (5 over 70%)        74% (4 over 70%)
router's first pass at 20%                 6,661                   5,969
router's first pass at 30%                 6,719                   5,999
router's first pass at 50%                 12,308                  10,845
time to the 50% mark (10 threads)          29 min 18 s             24 min 47 s
=========================================  ======================  ======================

du2's router ran alone at ten threads, as du's did, so here the times
compare too. Left out as a family, the masters take a further 12% off
the first pass at its halfway mark (27% under the same flow with all of
them, cal1), and the pass reaches that mark 15% sooner. The tree's
setup is 16 ps worse than du's and its hold 21 ps worse (the hold repair
stopped at its buffer limit in both), on estimated wires before any
repair after global route. The pass was stopped at its halfway mark to end the
session; du2's database after global route is kept in its build folder,
so the router can start there from the guides (``make route-from-guides``).

What was not run
----------------

No router pass of du2 past its halfway mark, no second pass of any run
here, no repair after global route, extraction, ECO or sign-off run.
The flow's own route of the committed settings (repair after global
route included) has not been run; du2 differs from it only in skipping
that repair and in its thread counts.

What was noticed and left alone
-------------------------------

* The power grid's rail vias are cut into pieces of at most 60 cuts
  (``flow/pdn.tcl``), and the one-cut piece (``rail_via_1``, M1 18 by 18
  nm, M2 22 by 18 nm) is a via of the block that the router then uses
  for signals too: 46,608 of e2's 307,567 signal vias from M1 to M2 after
  the first pass. All 194 M1 spacing violations of that pass lie at one;
  per via, it has fewer M2 violations near it than the kit's VIA12 (1.0%
  against 3.8% within 60 nm). Not changed.
* Each of credit_return's 192 entry clock gates gets a tree of its own:
  up to 31 BUFx12 and BUFx8 of those trees sit in one 16 um2 window
  south of the shadow row, one of the slowest. The tree has 2,028 clock
  buffers (438 um2) and 807 dummy loads. Not changed.
