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
=========================================  ======================  ======================

The tree's figures are the clock-tree stage's own (``flow/clock.tcl``),
on estimated wires; "setup after placement" is the placement stage's
last report, with ``scan_en`` free. The windows come in the same order on
the same die, so the counts at a mark compare; the times do not, since
cal1 shared the machine. e2 (density 0.50, ten threads alone) reached
its 50% mark at 13,863 in 32 min.

Left out, the five masters take 17% of the first pass's violations off
at its halfway mark at the flow's density, more than the density of 0.50
did (7%), with the tree's setup 10 ps better, its hold 4 ps worse and its flop
latency 10 to 20 ps longer. The flow leaves them out since this record (``HARD_ACCESS_CELLS``
in ``flow/config.mk``).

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
