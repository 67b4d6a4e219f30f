Band wiring record
==================

The stepped route record left the route of the RTL of main at 10,232
violations after more than two hours a repair pass, every pass spending
most of its time in the band at y 80 to 120 um, and left open what fills
that band. This record measures it, on the databases of the bank-row
crossing record (placement and tree of 9572809), and tries the two
settings that the measurement points at: global-route layer adjustments
that hold back more of M2 to M4, and a lower placement density. Every
run started from a clean copy of the synthesized netlist of main
(77,327 cells), in a build folder of its own; the experiment runs set
the values named below on make's command line and skipped repair after
global route (``GRT_REPAIR=0``), so their global-route timing is that
of the tree. Figures are at SS with 5% OCV and the 30 ps setup
uncertainty; every figure that rests on the SRAM views is an estimate.

What the router's memory is
---------------------------

The router held 23.6 GB after 10% of its first pass in the crossing
record (12 threads, 3 min 52 s), and 45 to 48 GB at its peak whatever
the thread count. Two causes that would have been cheap to remove were
ruled out on the same guides, each run stopped early:

* the C library's allocator: with jemalloc preloaded
  (``LD_PRELOAD=libjemalloc.so.2``), 21.3 GB after 10% of the pass
  (5 min 05 s, 12 threads);
* the router's per-window debug lines (``set_debug_level DRT autotuner``,
  which the flow turns on for ``flow/drt_time_map.py``): without them,
  about 17 GB resident 5.5 minutes into the pass, still before 10%.

So the memory is the router's own working set for this design, and one
route at a time is what the machine holds.

What fills the band
-------------------

``flow/guide_usage.py`` (``make guide-usage``) reads the global route's
guides of a database and gives, for each 20 um square and layer, the
share of that layer's tracks that the guides ask for, with no layer
adjustment, and what the nets in the square connect. A guide counts over
its whole length along the layer's direction, so a short guide of one
gcell counts a gcell: the figure is the global route's demand, above the
wires that the router draws, and is for comparing squares and runs.

On the crossing record's global route (9572809, adjustments M2 0.4 and
0.25 on M3 to M7), the squares where the router spent its time are the
busiest, and what fills them is the logic placed there:

.. code-block:: text

   square (um)        M2    M3    M4    M5    M6    M7   what the guides connect
   x   120 y   100   83%   89%   83%   55%   61%   40%   logic 84%, clock 11%, macro read data 5%
   x   140 y   100   79%   87%   76%   58%   57%   39%   logic 84%, clock 9%, macro read data 7%
   x   160 y   100   78%   87%   75%   53%   55%   29%   logic 86%, clock 11%, macro read data 2%
   x   100 y   100   77%   86%   75%   61%   56%   35%   logic 84%, clock 9%, macro read data 7%
   x    80 y   100   79%   84%   75%   54%   57%   25%   logic 88%, clock 11%, macro read data 1%
   M3: 25 squares over 70%, worst 89%; M5 to M7 at most 61%

"Logic" is every net between standard cells, "clock" the clock nets,
"macro read data" the nets of the banks' read pins; the write pins and
the ports do not reach 1% in any of these squares. The bank data and the
channel outputs that cross the band are a small share of its wiring:
what fills M2 to M4 there is the local wiring of the logic placed in it
(channel FIFOs, the write crossbar's registers and the read crossbar, by
their register names), at 53 to 66% cell density per 20 um square. M5 to
M7 stay at most 61% and M7 at most 40%.

The placer's routability mode
-----------------------------

The stepped route record found that ``PLACE_ROUTABILITY=1`` gave a
placed database identical to the flow's. With the layer adjustments
M2 0.5, M3 0.4, M4 0.35 and 0.25 above set before global placement, and
again with ``-routability_check_overflow 0.4``, the placer's log shows
no routability pass at all: it ends at iteration 454 as without the
flag, with the same area. So that mode does not act on this design in
the installed OpenROAD, and was not used further.

Layer adjustments and placement density
---------------------------------------

Two levers follow from that: hold back more of M2 to M4 in global route,
so that its guides ask less of them and more of M5 to M7, and give the
logic more room per cell. The global-route adjustments used here, M2 0.5,
M3 0.4, M4 0.35 and 0.25 on M5 to M7, keep to the lower bound of 0.25 on
M3 to M7 with more held back on M2. The runs:

* cal1: the crossing record's tree (placement density 0.62), global
  route with those adjustments;
* e1: placement density 0.50, corner and notch strip opened to 50%;
* e2: placement density 0.50;
* e3: density 0.55, at most 45% cells from x 20 to 265 um and y 60 to
  131 um, corner and strip at 50%;
* e4: density 0.50, corner at 5% and strip at 10%;
* e5: placement density 0.55.

At 0.62 the placer packs the logic into the left part at 53 to 66% a
square; its least density is 0.455 (cell area over the free rows), and
at 0.50 it uses the whole left part, the west edge's 20 um included, at
35 to 48%, and puts 4,970 cells in the corner and the strip over the
notch, 1,115 of them credit_return registers near their credit pins. At
0.55 the band holds 40 to 52% and the corner stays empty.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 16 16

   * - figure
     - crossing record (0.62)
     - cal1 (0.62)
     - e2 (0.50)
     - e5 (0.55)
     - e4 (0.50, corner shut)
   * - setup after placement repair
     - -28.0 ps
     - same placement
     - -40.8 ps
     - -40.7 ps
     - -22.7 ps
   * - setup after the tree, ``scan_en`` held
     - -57.6 ps (TNS -2.18 ns)
     - same tree
     - -100.1 ps (TNS -25.0 ns)
     - -93.9 ps (TNS -15.4 ns)
     - stopped
   * - hold after the tree's repair
     - -4.8 ps
     - same tree
     - -18.5 ps
     - -39.3 ps
     - stopped
   * - flop clock latency at SS
     - 335 to 400 ps (mean 364)
     - same tree
     - 410 to 497 ps (mean 458)
     - 333 to 420 ps (mean 375)
     - mean 481 ps before repair
   * - global route, adjustments
     - M2 0.4, 0.25 above
     - M2 0.5, M3 0.4, M4 0.35, 0.25 above
     - as cal1
     - as cal1
     - not run
   * - global route time, overflow
     - 7 min, 0
     - 51 min, 0
     - 17 min, 0
     - 37 min, 0
     -
   * - M3 guides, worst square
     - 89% (25 squares over 70%)
     - 79% (14)
     - 71% (1)
     - 71% (3)
     -
   * - router's first pass, violations at 50%
     - 20,360
     - 14,851
     - 13,863
     - 14,194
     -

Runs e1 and e3 were stopped after placement, at -195.8 ps (e1, credit_return
spread into the corner) and -491.0 ps (e3, the band cap), and e4 after its
tree had a flop latency of 481 ps: shutting the corner does not bring the
latency back, so it is the lower density itself, not the corner, that
lengthens the tree. The tree builder's region for the ungated flops is
175 of its units wide on the crossing record's placement, 306 on e2's
and 190 on e5's.
The experiment runs shared the machine four at a time, so their times are
longer than the crossing record's.

The router's first pass
-----------------------

The router's first pass was run from the saved guides of cal1 (8
threads), e2 and e5 (10 threads), each while other runs shared the machine,
and compared with the crossing record's pass at its progress marks. The
windows come in the same order on the same die, so the counts at a mark
compare, and the times do not.

==========  ==========  ==========  ==========  ==========
progress    crossing    cal1        e2          e5
==========  ==========  ==========  ==========  ==========
20%         10,641      7,829       6,909       7,567
30%         10,666      7,868       7,499       7,669
50%         20,360      14,851      13,863      14,194
70%         28,532      stopped     19,328      stopped
80%         28,575      stopped     19,702      stopped
end         44,535      stopped     32,184      stopped
==========  ==========  ==========  ==========  ==========

The held-back layers take a quarter of the violations off by the halfway
mark, and the lower density little more, although its guides ask for
less of every layer. e2's first pass ended at 32,184 violations, 28%
under the crossing record's, in 1 h 48 min with a peak of 42.8 GB; it was
stopped as its second pass began, and its database after the pass is
kept in the run's build folder (``drt_snapshots/drt_iter0.odb``). Its
violations lie over all the standard cells at 100 to 950 a 20 um square, the band at y 100 to 120 um still
the densest (``runs/2026-12-27_density50_pass1_drc.png``), and 18,984 of
them are on M2 (10,701 end-of-line keep-out). In the crossing record's first pass, 24,798 of the
44,535 violations were on M2, 13,467 of them end-of-line keep-out, and
9,928 on M3: the router's trouble is the pin access and short wiring on
M2 and M3 among dense logic, which the guides' share measures only in
part.

What was kept, and what was not run
-----------------------------------

The flow now holds back M2 0.5, M3 0.4, M4 0.35 and 0.25 on M5 to M7 in
global route (``GRT_LAYER_ADJUSTMENTS``). It keeps the placement density
of 0.62: at 0.50 the router's first pass gained 7% more at its halfway
mark and 28% in all against the crossing record, at 42 ps of setup and
about 95 ps of clock latency after the tree, and at 0.55 the latency was
back near the crossing record's, setup after the tree was still 36 ps
worse, and the router's first pass had 14,194 violations at its halfway
mark, 4% under cal1's (stopped there).

Holding back still more, M2 0.65, M3 0.5 and M4 0.4 on e5's tree (e6),
global route needed two rounds of extra iterations and 1 h 56 min to end
without overflow. Its guides then ask at most 61% of M2 and 71% of M3, but
78% of M4 and 76% of M5, so the demand only moves up a layer; the router
was not run on it.

Not run or not finished here: a route of the flow with the new
adjustments past the halfway mark of its first pass, and any repair
pass. Timing was not read on any
routed wire here. The guide share overstates short guides and is a
comparison between runs, not a capacity that the router can meet, and on
e2 it fell from 89% to 71% while the first pass gained only 7% over cal1.
