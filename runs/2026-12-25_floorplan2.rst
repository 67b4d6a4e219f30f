Second floorplan change: the band under the bank row and the bank clock
=======================================================================

The detailed route of the frozen design left nearly all of its 99,760
violations in the band right under the bank row (route record), and its
global route had shown no overflow because the layer adjustments were far
too low. The bank clock pins sat at the north end of the row, 84 um from
any row, with up to 610 ps of insertion. This record covers the runs that
judged the fixes, at placement, after the clock tree and at global route,
with the global-route capacity now held back 0.4 on M2 and 0.25 on M3 to
M7. The runs were made at six threads each, two at a time. Runs A to B are
commits of the floorplan work before the RTL step was merged; C to E and
the last run use the RTL of 23dda2f on, with the settings of 2d42265 (C),
0bb15a1 (D unflipped, E flipped) and e657631. Figures are at
SS with 5% OCV and the 30 ps setup uncertainty, and every figure that rests
on the SRAM views is an estimate.

Runs
----

The reference run is the RTL of main before the closure's RTL step (that
of 687df6f) on the committed floorplan, with the clock tree as committed
then. The experiment runs until the RTL step use the same RTL. The last
two use the RTL of the step (23dda2f on, 78,381 cells at synthesis against
80,855).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - run
     - floorplan and flow
     - result
   * - reference
     - earlier floorplan, placement with repair, tree and repair
     - placement -23.4 ps; after the tree -156.1 ps with ``scan_en``
       held, hold -102.8 ps
   * - A (a0f5bb6)
     - banks flipped, corner east of bank 15 open, 12 um band under the
       row capped at 45% in global placement
     - -933 ps after repair_design; legalization stopped after 7 minutes
   * - A2 (cfb8f31)
     - as A, band of 26 um, vertical legalization limit 100 um
     - -2,085 ps after repair_design, -1,202 ps after setup repair;
       legalization took about 27 minutes, and the placed design read
       -1,191 ps (this run was meant to be stopped and was not)
   * - B (a63c8e8)
     - as A2, cells over the row moved to its foot before repair, credit
       pins at the west end of the notch top
     - -1,943 ps after repair_design; stopped
   * - C
     - banks flipped, corner held to 30%, no band cap, cells over the row
       moved to its foot before repair; RTL step
     - -702 ps after repair_design, -6.0 ps after setup repair; detailed
       placement was still busy after 25 minutes with 1,794 repair buffers
       moved onto one row and was stopped

Reference global route
----------------------

With the new adjustments the reference run's global route, after the tree,
starts at 15,808 overflow and still has 7,793 congested cells after its
extra iterations (three, after a first attempt with twenty was stopped
after almost two hours). The congestion map puts them where the detailed
route of the frozen design left its violations: the band under the row
from x 60 to 200 um, the pin channels of pairs 2 to 4, and the notch strip.
So the new settings make global route tell what detailed routing will find,
which the old ones did not (0 overflow there).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1148911        447243           38.93%             5 /  1 / 2656
   M3             1873046        919132           49.07%             1 /  8 / 1927
   M4             1433053        607479           42.39%             9 /  1 / 4739
   M5             1655929        656097           39.62%             1 /  7 / 2058
   M6             1343318        492502           36.66%             6 /  1 / 3403
   M7             1350610        332144           24.59%             1 /  5 / 1025
   Total          8804867       3454597           39.24%            23 / 23 / 15808

.. image:: 2026-12-25_grt_reference.png
   :alt: Congestion map of the reference run's global route: overflowing cells in red over the macros, concentrated under the bank row between x 60 and 200 um and in the notch strip
   * - D
     - earlier bank orientation, corner held to 30%, cells over the row
       spread over the 20 um under it by their height, before repair and
       before legalization; RTL step
     - -715 ps after repair_design (9,386 buffers), -47.6 ps after setup
       repair (57 endpoints); 3,763 cells moved off the row before
       legalization
   * - E
     - as D with the bank pairs flipped
     - -652 ps after repair_design (6,026 buffers), -86.4 ps after setup
       repair (42 endpoints, the worst into the read crossbar's lane
       register); 1,747 cells moved off the row before legalization

Placement
---------

The corner east of bank 15, opened fully (runs A and B), drew
``credit_return`` and the read scheduler 60 to 100 um east (their flops'
mean from x 230 and 210 um to 289 and 305 um), away from the write crossbar
that the scheduler reads every cycle, and the 45% cap on the band under the
row pushed that band down to 8% at global placement instead of spreading
it south. Setup then started 1.3 ns further behind. With the corner held to
30% it takes 89 um2, and the units stay where the reference has them.

Flipping the pairs puts each bank's clock, address and enables 1.5 um
above the band instead of 84 um up the channel. It cut the buffers of
repair_design from 9,386 to 6,026 and TNS after repair_design from -651 to
-498 ns, and it makes the read data 47 um longer on average, which shows as
-86.4 ps into the lane registers after setup repair (-47.6 ps unflipped).

Detailed placement is the open problem. Every run of this record that
reached it ran from 7 minutes (stopped) to 55 minutes (stopped) in it, and
only A2 finished, after 27; the reference legalizes in about one minute.
The last run of the committed settings, with the pairs unflipped and no
cells moved, was slow too (see below), so the cause is not the flip alone.
Our reading, not yet checked, is that repair puts its wire buffers on the
long nets into the pin channels, over the row where no row is, and
legalization has to find them sites in a band that is already full,
searching up to 200 um across and 60 um down for each.

Clock tree
----------

The reference run's tree (clusters of 20 flops within 50 um, no level
balancing, the bank clock pins 84 um up the channels) gives, at SS on
estimated wires before repair:

========================================  =============  =============  =============
figure                                    reference      levels         levels, 16/30
========================================  =============  =============  =============
flop insertion, min to max (ps)           370 to 503     400 to 504     369 to 521
port registers beyond 50 ps of the mean   81 of 1,501    0              0
clock pins over 60 ps of slew             310            325            29
worst flop clock pin slew (ps)            not read       110.0          69.1
bank clock pin slew (ps)                  167 to 171     167 to 171     167 to 171
========================================  =============  =============  =============

"levels" is the same tree with ``-balance_levels``, run on the reference
placement and stopped before repair; "16/30" adds leaf clusters of 16 flops
within 30 um. Both are now the committed settings: balancing brings every
port register within the sign-off's 50 ps of the mean, and the smaller
clusters take the flops' clock slew to 69 ps at SS. Insertion stays over
the own target of 400 ps, and the bank clock pins keep their 170 ps of
slew until they are brought near a row (the flipped pairs) or driven on a
wider wire. Both SDCs now set a 60 ps clock-path limit, so the own clock
slew check judges every corner.

Not run
-------

No floorplan of this record reached detailed routing. The flipped
floorplan did not reach the clock tree, so its clock, write and address
paths (design review G5) and its output paths (G6) were not measured. A last run
of the committed settings (e657631: pairs unflipped, corner held to 30%,
nothing moved off the row, RTL step) read -687 ps after repair_design
(9,270 buffers) and -23.3 ps after setup repair (136 endpoints, -1.18 ns),
and its legalization was still running after 11 minutes when it was
stopped. So legal placement of the RTL step is
open on every floorplan tried, and its clock tree and global route were not
reached.
