Runs
====

==========  =====================  ==========  ===========  ============  =====  ========  =====  ==========  ==========================
date        stage reached          WNS (ns)    TNS (ns)     hold (ns)     ovfl   DRC       cells  area (um2)  record
==========  =====================  ==========  ===========  ============  =====  ========  =====  ==========  ==========================
2026-12-24  RTL, function checks   n/a         n/a          n/a           n/a    n/a       n/a    n/a         2026-12-24_function.rst
2026-12-24  placement (legalized)  -2.099      -8427.2      not run       n/a    not run   87419  35933       2026-12-24_place.rst
2026-12-24  clock tree, GRT        -1.635      -9155        -0.107 (FF)   4611   not run   87419  35933       2026-12-24_route.rst
2026-12-24  placement, repaired    -0.290      -934         not run       n/a    not run   83618  35509       2026-12-24_timing.rst
2026-12-24  placement, repaired    -0.0915     -23.2        not run       n/a    not run   81134  35329       2026-12-24_timing.rst
2026-12-24  placement, repaired    -0.114      -55.6        not run       n/a    not run   80625  35330       2026-12-24_timing.rst
2026-12-24  clock tree, GRT        -0.703      -1578        -0.165 (FF)   open   not run   80922  35405       2026-12-24_timing.rst
2026-12-24  GRT without tree       -0.950      -2820        not run       2334   not run   82548  35516       2026-12-24_floorplan.rst
2026-12-24  placement, repaired    -0.234      -857         not run       n/a    not run   82548  35516       2026-12-24_floorplan.rst
2026-12-24  GRT without tree       -0.901      -2780        not run       233    not run   82548  35516       2026-12-24_floorplan.rst
2026-12-24  clock tree, GRT        -1.052      -3338        -0.085 (FF)   0      stopped   82548  35516       2026-12-24_backend.rst
2026-12-25  routed, extracted      -1.231      -3842        -0.119 (SS)   0      99760     82548  35516       2026-12-25_route.rst
2026-12-25  placement, repaired    -0.0256     -0.178       not run       n/a    not run   80855  35397       2026-12-25_timing.rst
2026-12-25  clock tree, GRT        -0.174      -117.0       -0.103 (FF)   7793   not run   80855  35397       2026-12-25_floorplan2.rst
2026-12-25  placement, repaired    -1.202      n/a          not run       n/a    not run   80855  35397       2026-12-25_floorplan2.rst
2026-12-25  placement, repaired    -0.0476     -0.562       not run       n/a    not run   78381  35204       2026-12-25_floorplan2.rst
2026-12-25  placement, repaired    -0.0864     -0.243       not run       n/a    not run   78381  35204       2026-12-25_floorplan2.rst
2026-12-25  placement, repaired    -0.0233     -1.185       not run       n/a    not run   78381  35204       2026-12-25_floorplan2.rst
2026-12-25  placement (legalized)  -0.0310     -0.165       not run       n/a    not run   78381  35204       2026-12-25_place3.rst
2026-12-25  placement (legalized)  -0.118      -0.136       not run       n/a    not run   78381  35204       2026-12-25_place3.rst
2026-12-25  clock tree, GRT        -0.1375     -32.3        -0.0075 (FF)  2382   not run   78381  35204       2026-12-25_place3.rst
2026-12-25  placement (legalized)  -0.0180     -0.099       not run       1688   not run   78381  35204       2026-12-25_place4.rst
2026-12-25  placement (legalized)  -0.0258     -0.628       not run       9      not run   76468  34774       2026-12-25_place4.rst
2026-12-25  clock tree, GRT        -0.1538     -34.0        -0.0132 (FF)  0      not run   76468  34774       2026-12-25_place4.rst
2026-12-25  clock tree             -0.0810     -5.44        -0.0100 (FF)  n/a    not run   77327  34835       2026-12-25_place4.rst
2026-12-26  router pass 1          not run     not run      not run       0      47469     77327  n/a         2026-12-26_route.rst
2026-12-26  clock tree             -0.0825     -5.79        -0.0119 (FF)  29     not run   77327  34835       2026-12-26_passes.rst
2026-12-26  router pass 1          not run     not run      not run       29     48583     77327  34835       2026-12-26_passes.rst
2026-12-26  routed, extracted      -0.470      -194.7       -0.0923       29     48583     77327  34835       2026-12-26_passes.rst
2026-12-26  clock tree             -0.0669     -2.09        -0.0174 (FF)  28     not run   77327  34835       2026-12-26_passes.rst
2026-12-26  clock tree             -0.0670     -4.81        -0.0149 (FF)  0      not run   77327  34835       2026-12-26_passes.rst
2026-12-26  clock tree, GRT        -0.1185     -17.9        -0.0392 (FF)  0      not run   77327  34835       2026-12-26_passes.rst
2026-12-26  clock tree             -0.0626     -2.89        -0.0121 (FF)  51     not run   77327  34835       2026-12-26_passes.rst
2026-12-26  clock tree, GRT        -0.0531     -5.75        -0.0186 (FF)  0      not run   77327  34835       2026-12-26_crossings.rst
2026-12-26  clock tree, GRT        -0.0800     -1.57        -0.0369 (FF)  0      not run   77327  34835       2026-12-26_crossings.rst
2026-12-26  router pass 1          not run     not run      not run       0      44535     77327  34835       2026-12-26_crossings.rst
2026-12-26  router pass 2          not run     not run      not run       0      9661      77327  34835       2026-12-26_crossings.rst
2026-12-26  routed, extracted      -0.1279     -33.6        -0.0490       0      9661      77327  34835       2026-12-26_crossings.rst
2026-12-26  placement, repaired    -0.1169     -362.0       not run       n/a    not run   77327  34835       2026-12-26_crossings.rst
2026-12-26  placement, repaired    -0.1467     -456.4       not run       n/a    not run   77327  34835       2026-12-26_crossings.rst
2026-12-27  router, ECO, pass 3    not run     not run      not run       0      10232     77327  34835       2026-12-27_stepped_route.rst
2026-12-27  routed, extracted      -0.0766     -6.82        +0.0072       0      10232     77327  34835       2026-12-27_stepped_route.rst
2026-12-27  clock tree, GRT        -0.0576     -2.18        -0.0048       0      not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  router pass 1, 50%     not run     not run      not run       0      14851     77327  34835       2026-12-27_band_wiring.rst
2026-12-27  placement, repaired    -0.1958     n/a          not run       n/a    not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  placement, repaired    -0.4910     n/a          not run       n/a    not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  placement, repaired    -0.0227     n/a          not run       n/a    not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  placement, repaired    -0.0408     n/a          not run       n/a    not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  clock tree, GRT        -0.1001     -25.0        -0.0185       0      not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  router pass 1, 50%     not run     not run      not run       0      13863     77327  34835       2026-12-27_band_wiring.rst
2026-12-27  placement, repaired    -0.0407     n/a          not run       n/a    not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  clock tree, GRT        -0.0939     -15.4        -0.0393       0      not run   77327  34835       2026-12-27_band_wiring.rst
2026-12-27  router pass 1, 50%     not run     not run      not run       0      14194     77327  34835       2026-12-27_band_wiring.rst
2026-12-27  placement, repaired    -0.0046     n/a          not run       n/a    not run   79345  35073       2026-12-27_cell_access.rst
2026-12-27  clock tree, GRT        -0.0471     -4.17        -0.0088       0      not run   79345  35073       2026-12-27_cell_access.rst
2026-12-27  router pass 1, 50%     not run     not run      not run       0      12308     79345  35073       2026-12-27_cell_access.rst
2026-12-27  router pass 1          not run     not run      not run       0      30690     79345  35073       2026-12-27_cell_access.rst
2026-12-27  placement, repaired    -0.0022     n/a          not run       n/a    not run   80422  35134       2026-12-27_cell_access.rst
2026-12-27  clock tree, GRT        -0.0628     -3.39        -0.0297       0      not run   80422  35134       2026-12-27_cell_access.rst
2026-12-27  router pass 1, 50%     not run     not run      not run       0      10845     80422  35134       2026-12-27_cell_access.rst
2026-12-27  placement, repaired    -0.0468     n/a          not run       n/a    not run   80803  35238       2026-12-27_arrival_status.rst
2026-12-27  placement, repaired    -0.0408     n/a          not run       n/a    not run   79899  35145       2026-12-27_arrival_status.rst
2026-12-27  clock tree, GRT        -0.0889     -21.3        -0.0171       0      not run   79899  35145       2026-12-27_arrival_status.rst
2026-12-27  GRT, repaired          -0.1250     -8.97        -0.0872       0      not run   79899  35145       2026-12-27_arrival_status.rst
2026-12-27  router pass 1          not run     not run      not run       0      29854     79899  35145       2026-12-27_arrival_status.rst
2026-12-27  routed, extracted      -0.1495     -22.0        -0.0670 (FF)  0      29854     79899  35145       2026-12-27_arrival_status.rst
2026-12-28  placement, repaired    -0.0317     n/a          not run       n/a    not run   80617  35189       2026-12-28_compares_ahead.rst
2026-12-28  placement, repaired    -0.0197     n/a          not run       n/a    not run   80573  35182       2026-12-28_compares_ahead.rst
2026-12-28  clock tree, GRT        -0.0991     -10.06       -0.0145       0      not run   80573  35182       2026-12-28_compares_ahead.rst
2026-12-28  clock tree             -0.0860     -4.60        -0.0158       n/a    not run   80573  35182       2026-12-28_compares_ahead.rst
2026-12-28  GRT, repaired          -0.1689     -18.7        -0.0152       0      not run   80573  35182       2026-12-28_compares_ahead.rst
2026-12-28  router pass 1          not run     not run      not run       0      28491     80573  35182       2026-12-28_compares_ahead.rst
2026-12-28  routed, extracted      -0.2212     -36.6        -0.0188 (FF)  0      28491     80573  35182       2026-12-28_compares_ahead.rst
2026-12-28  placement, repaired    0.0000      n/a          not run       n/a    not run   81490  35248       2026-12-28_late_selects.rst
2026-12-28  clock tree             -0.0525     -1.72        -0.0106       n/a    not run   81490  35248       2026-12-28_late_selects.rst
2026-12-28  clock tree             -0.0832     -4.30        -0.0107       n/a    not run   81490  35248       2026-12-28_late_selects.rst
2026-12-28  clock tree, GRT        -0.2836     -51.3        -0.0568       0      not run   81490  35248       2026-12-28_late_selects.rst
2026-12-28  clock tree, GRT        not read    not read     not read      18     not run   81490  35248       2026-12-28_unrepaired_route.rst
2026-12-28  router pass 1          not run     not run      not run       0      26040     81490  35248       2026-12-28_unrepaired_route.rst
2026-12-28  routed, extracted      -0.3423     -87.2        -0.0480 (FF)  0      26040     81490  35248       2026-12-28_unrepaired_route.rst
2026-12-29  placement, repaired    -0.0022     n/a          not run       n/a    not run   80422  35134       2026-12-29_same_flow.rst
2026-12-29  clock tree             -0.0600     -2.38        -0.0299       n/a    not run   80422  35134       2026-12-29_same_flow.rst
2026-12-29  clock tree             -0.0628     -3.39        -0.0297       n/a    not run   80422  35134       2026-12-29_same_flow.rst
2026-12-29  placement, repaired    0.0000      n/a          not run       n/a    not run   81490  35248       2026-12-29_same_flow.rst
2026-12-29  clock tree             -0.0525     -1.72        -0.0106       n/a    not run   81490  35248       2026-12-29_same_flow.rst
2026-12-29  clock tree             -0.0832     -4.30        -0.0107       n/a    not run   81490  35248       2026-12-29_same_flow.rst
==========  =====================  ==========  ===========  ============  =====  ========  =====  ==========  ==========================

Cells and area are at synthesis (macros included in the area). WNS and TNS
are at SS, after placement with ideal clocks or after the clock tree with
propagated clocks, on estimated wires. The first clock-tree row is the
first RTL; its global route overflowed by 4,611. The row at -0.703 ns is e33d075
with the bank row kept free of cells, whose global route was stopped while
it still removed overflow ("open"). The GRT rows without a tree are the
floorplan experiments, judged by congestion alone. The last clock-tree row
is the frozen RTL on the new floorplan: its global route ended without
overflow, and detailed routing was stopped in its first pass. The routed row
is the same design after two router passes, timed by OpenROAD on
the extracted layout with ``scan_en`` free (DRC is the router's count). The
row after the routed one is the re-pipelined read side with the same-number fix
(687df6f). The rows of the second floorplan record follow: its reference
run through the tree and a global route with the new capacities (which the
old adjustments would have shown clean), run A2 with the banks flipped and
the corner open (cfb8f31, the only one whose legalization finished), runs D and E with the RTL of 23dda2f, unflipped and
flipped, and the committed settings of e657631. The placement rows of D, E and the last are figures after setup repair,
before legalization, which did not finish in 11 to 55 minutes; A2's is
after setup repair too (-1.191 ns once legalized, after about 27 minutes).
The rows of the third placement record are legal placements of the RTL
step: the flipped pairs with chains in bands, then the committed settings
(f5973b6, chains by clock gate), whose tree and global route follow with
``scan_en`` held; the hold figure there is the worst of both corners after
the tree's hold repair, and its global route, with the new capacities and
twenty extra iterations, ended at 2,382 overflow in 1,433 cells. The
rows of the fourth placement record follow: the class-ordered bank row on
the RTL of 23dda2f and with the class-order write lanes (96c74d6), whose
overflow figures are global route after placement with three iterations;
the tree of 96c74d6 (setup with ``scan_en`` held, global route after the
tree without overflow); and the tree of ea53e2f with the clock gates per 32
bits and setup repair in the functional mode.
The row of the class-order route record is the router's first pass on the
repaired global route of 2cf3c47 (RTL of ea53e2f), from its saved guides;
no timing was read on it, and the second pass was stopped at 40%.
The rows of the router pass record are the flow of 3ae9abb on the
clean-checkout placement of 1aa4547: its tree with LVT buffers (global
route then stopped on 29 overflow), the router's first pass on that
congested route's guides and its extraction (one router pass, no repair
after global route; hold is the worse of SS and FF), the tree with SLVT
buffers (28 overflow), the placement with a free site beside every cell
through the tree and through global route and its repair (no overflow),
and that placement with the SLVT tree, the flow of 99e37b7 (global route
then stopped on 51 overflow in 20 cells). Setup is with ``scan_en`` held.
The rows of the bank-row crossing record are the placement of 1aa4547's
synthesis with a 50% density cap on the 10 um under the bank row, and
with the north-edge port buffers at the row's foot before repair and the
nets across the row held (9572809, the flow since), each through the
tree and global route (no overflow) and its repair; the figures are on
the global route's parasitics after repair, setup with ``scan_en`` held,
and hold is the worse of SS and FF.
The router rows of that record are its first and second passes on the
repaired global route of the held crossings, and the extracted row is the
database after the second pass (no fill, stopped in the third pass),
setup with ``scan_en`` held, hold the worse of SS and FF.
The two placement rows of that record are density caps of 50% and 40% on
the box x 20 to 200 um, y 80 to 120 um (``PLACE_DENSITY_CAPS``), with
``scan_en`` free as the placement report gives it.
The rows of the stepped route record are the ECO round on the extracted
second pass of the held crossings (615 hold buffers, 1,652 cells new or
resized) followed by the stepped router's incremental pass and its first
repair pass (the schedule's pass 3), and that layout's extraction after
fill, setup with ``scan_en`` held, hold the worse of SS and FF.
The rows of the band wiring record are the crossing record's tree with
the global-route adjustments M2 0.5, M3 0.4 and M4 0.35 (0.25 above),
through global route and the router's first pass, stopped at its halfway
mark; then placements at density 0.50 with the corner and strip opened
(e1), at 0.55 with a 45% cap under the row (e3), at 0.50 with the corner
shut (e4) and at 0.50 (e2), e2's tree and global route with the new
adjustments and its router's first pass at the same mark, and the
placement at 0.55 (e5) with its tree, global route and router's first
pass to the same mark. Placement figures
are the setup repair's own at its end, with ``scan_en`` held as it
repairs; the tree's are with ``scan_en`` held and hold after the tree's
repair; there is no repair after global route.
The rows of the cell access record are du, the flow with the five
masters AO221x1, AO222x2, OA222x2, AO32x1 and OA211x2 left out (37a160e):
its placement (the setup repair's own figure), tree and global route
(no repair after global route, as in the band wiring record), and its
router's first pass at its halfway mark and at its end; then du2, the
flow of b19ffe0 with all twenty-one masters left out, through the same
stages and its router's first pass to its halfway mark.
The rows of the arrival status record are the placement of 0b1945a (the
setup repair's own figure; the run was stopped in its tree), then the
flow of b19ffe0 on df2ebc3: placement, tree and global route as above,
global route after the repair on its parasitics (setup with ``scan_en``
held, hold on the same parasitics), the router's first pass, and the
sign-off's slack check on that pass's extracted layout (setup at SS with
``scan_en`` held, hold the worst corner).
The rows of the compares-ahead record are the placement of the change's
first version (the setup repair's own figure), then the flow of b19ffe0 on
7405bda: placement, tree and global route, the tree stage again on the
same placement with its hold repair kept from breaking setup (outside the
repository), global route after the repair on its parasitics, the router's
first pass, and the sign-off's slack check on that pass's extracted layout.
The rows of the late selects record are the flow of ce8daea: the setup
repair's own figure at placement, the tree, the tree stage again on the
same placement with the flow of b19ffe0 (outside the repository), and the
global route on its parasitics before its repair stopped on GRT-0183.
The rows of the unrepaired route record are the same tree: a second global
route (stopped on 18 congested cells), the router's first pass from the
late selects record's stored route without repair, and the sign-off's slack
check on that pass's extracted layout.
The rows of the same flow record are the RTL of e9ed7ca and then the RTL
of ce8daea, each with the flow of 86e4062 from a clean build folder: the
setup repair's own figure at placement, the tree, and the tree stage again
on the same placement with ``CTS_HOLD_ALLOW_SETUP=1`` (the tree stage of
b19ffe0); setup with ``scan_en`` held, hold after the tree's repair.
