Design review
=============

The plan was reviewed twice before the RTL was written, each time by
reading it against the requirements and working concrete cases through it.
The first round found R1 to R9, the second C1 to C5. Each row gives the
failing case in short, its severity, what the specification now does about
it, and the testbench run or flow step that covers it. The run names are
those of the testbench's plusargs in design.json.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one half per transfer, a 3-slot cache run costs two transfers, the
       cache port must move every cycle, and a read lost to a write is never
       made up, so latency and the mem backlog grow without bound.
     - serious
     - A transfer carries up to the port's width of one flit's slots, from
       both halves. Each channel has a transfer FIFO so that reads run ahead.
       The specification states the throughput rule in transfers per channel
       per flit.
     - ``test=workload``, ``test=mem_stream``, the pipeline model, and the
       workload at NUM_BANKS = 12 (``make bench-banks12``)
   * - R2
     - With cache_ready held low, about 1,376 one-slot runs fit in the region,
       no per-run sequence number or length was kept, and 10-bit tags repeat
       past 1,024 flits.
     - serious
     - A descriptor queue of 64 entries a channel (sequence number, slot
       count), bounded by flit credits of 64 a channel.
     - ``test=backpressure`` (one output stalled until flit credits stop the
       transmitter, then released)
   * - R3
     - Three bank conflicts in a row delay a cache run's first slot to L+8 or
       L+9.
     - moderate
     - The first transfer of a newly released run is forwarded from the write
       crossbar register into the output register.
     - ``test=bank_conflict`` (the directed alignment) and ``slot_latency`` over
       every covered half
   * - R4
     - The speculative write of a replayed, already committed half 0 lands on
       the four oldest unread slots of a full region, and so does a corrupted
       descriptor naming a full channel.
     - serious
     - Four slots of every region are never advertised as credit.
     - ``test=full_region``
   * - R5
     - A status was not tied to the transfers it covers: a replayed first
       transfer after its status, a reissue under the same number, an old
       committed transfer inside a new flit's window, an offered transfer
       delivered after its cancel.
     - serious
     - Every transfer carries a committed flag, a status applies only to the
       flit's uncommitted transfers already taken, and a cancel withdraws the
       flit's queued uncommitted transfers.
     - ``test=crc_errors`` (the cancel case) and ``test=seq_wrap``, the
       message model
   * - R6
     - In replay mode every later half is written late, so its first slot
       misses the bound.
     - moderate
     - The replay path runs exactly four cycles behind the live path, which
       with the forward path gives L+8, and the specification states when
       replay mode ends.
     - ``test=replay_rate`` (full rate, correctable error in half 1,
       latency over the following halves)
   * - R7
     - A two-by-two cluster of the kit's banks does not fit over the notch.
     - serious
     - Banks stand upright in facing pairs, five pairs on the left and three
       over the notch.
     - the floorplan and placement runs with ``make check-floorplan``
   * - R8
     - The locked cell figure is twice the estimate.
     - serious, no change
     - The figure is a ceiling. The size is held by the NUM_BANKS rule, the
       outline fixed at RTL freeze and the utilization check.
     - the first synthesis's cell count in the run records
   * - R9
     - No SLVT bound in the limits.
     - moderate, no change to the limits
     - The sign-off command computes no Vt share, so the project's own script
       measures it on the final netlist.
     - the ``slvt_share`` item of ``make check-floorplan`` on the placed
       design; the run on the final netlist waits for routing

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The replayed flit is uncorrectable too. If its number can't be trusted
       and good later flits are discarded, nothing raises another retry and
       the link stops. If every uncorrectable flit asked for its own number, a
       damaged later flit would skip the awaited ones.
     - serious
     - In discard mode every uncorrectable flit raises the retry again, always
       for the awaited number, and good flits with other numbers are dropped
       silently, duplicates of a second replay included.
     - ``test=retry``, the message model
   * - C2
     - After 1,024 flits of other channels a stalled channel still holds a
       committed transfer of flit 5 when a new flit 5 is cancelled, and the
       cancel withdraws it.
     - serious
     - The committed flag is recorded in every queued transfer and descriptor
       when the flit's status is decided, and a cancel withdraws only
       uncommitted entries.
     - ``test=seq_wrap``
   * - C3
     - A FIFO of two transfers cannot cover the read round trip, so a channel
       sends at most two transfers in three cycles.
     - serious
     - The FIFO holds four transfers, covering the four-cycle round trip from
       grant to acceptance, with places reserved at grant. The specification
       states that one flit per four cycles holds for up to three transfers
       per channel per flit, and that more is throttled by credits.
     - ``test=mem_stream`` (sustained CXL.mem within the rule)
   * - C4
     - After a failed half 0, correction starts in F+3 and a beat-serial CRC
       check puts the next half's first slot at L+9.
     - serious
     - The corrected half is checked from its saved CRC remainder and the
       located error bytes, so the replay path writes it in F+4 and every
       half in replay mode reaches the output at L+8. A reissued half's
       committed transfer survives the cancel in the same cycle.
     - ``test=crc_errors``, ``test=replay_rate``
   * - C5
     - A flit whose halves are released a retry apart returns two flit
       credits, and the descriptor queue later overflows.
     - serious
     - One flit credit per flit and channel, returned only after half 1 is
       released and every slot of the flit on that channel is read and
       committed. The descriptor stays open across the retry.
     - ``test=retry`` (credit count)

Changes from timing closure
---------------------------

Placement showed paths that the plan's pipeline could not meet at 1.0 GHz.
Where the fix changed what the block does, it is recorded here with the
report that gave its reason. These changes have not had a second reading
of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Half 0 is replayed in F+3, the locator's first registered cycle, and
       its corrected run descriptor then steers the write pointers and lanes
       in the same cycle (fec_valid to the write register, 0.59 ns short at
       placement without repair, run 2026-12-24 place 2).
     - serious
     - Half 0's descriptor is decoded as received, a cycle ahead. A flit
       whose correction touches flit bytes 2 and 3 is retried and counted as
       uncorrectable. Half 1's descriptor is still corrected. The message
       model already covers a retry after any correctable pattern, so it
       was not run again.
     - ``test=crc_errors``, ``test=full_region`` (descriptor error pattern)

Floorplan change
----------------

The first global route overflowed at the banks over the notch, so the bank
row moved under the north edge with six pairs over the left part and two
over the notch, and every unit moved south of it (floorplan record). The
change was then worked through as the plan was: area and density by
region, wires through the pin channels and the notch strip, the channel
outputs' port budget, the SRAM read path from each bank, and the pin sides,
on the placed and clock-tree databases of commit 20ba2ec. The output
budget (worst +19.2 ps, ``cache_data[199]``), the read path (worst +137.6 ps
from bank 15) and the pin sides passed. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The cell-free band covers the whole width, so the 86 x 86 um corner
       east of bank 15 (7,418 um2) gets no rows, and the south band holds
       16,063 um2 of cells after the clock tree (51.5% of its rows). Ten
       10 um bins just under the row are at 76 to 95%, against a placement
       density of 0.62, and setup repair will add cells there. The detailed
       route then left nearly all of its 99,760 violations in that band.
     - major
     - Not yet done. The fix is to end the cell-free band at bank 15's east
       halo, give that corner rows and taps, and hold the density under the
       row lower. The first placement with the band ended there did not
       leave detailed placement within 40 minutes, so that run needs a look
       first.
     - route record (violation map); next floorplan run
   * - F2
     - The specification put the channel pins over the bank row up to its
       last bank, while the flow ends them at the notch's west edge
       (``cache_*`` at x 196.0 to 261.6 um).
     - minor
     - The text now gives the pins' span as the flow places them.
     - this document

Second floorplan change
-----------------------

The floorplan of commit a0f5bb6 flips every bank pair top to bottom (R180
on the left, MX on the right), ends the cell-free bank row at bank 15's
east halo (x 351.32 um), caps the 12 um band under the row at 45% in
global placement, holds back 0.4 of M2 and 0.25 of M3 to M7 in global
route, and limits clock transitions to 60 ps. It was worked through on its
floorplan database and its global placement, against the placed database
of the earlier floorplan. Every figure that rests on the SRAM views or on
hand estimates of wire delay is an estimate.

The table gives the rows of each region and the cells placed in it, in
um2, with the share of the free row area where it matters. The notch strip
includes the east end of the band, which lies over it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - region
     - rows
     - earlier floorplan, placed
     - earlier floorplan, global placement
     - new floorplan, global placement
   * - band under the row, left part (y 119.2 to 131.2 um)
     - 3,139
     - 1,871 (60%)
     - 943 (30%)
     - 320 (10%)
   * - south of the band, left part
     - 28,040
     - 13,200 (47%)
     - 11,560 (41%)
     - 11,322 (41%)
   * - notch strip (y 109.9 to 131.2 um)
     - 3,704
     - 241
     - 79
     - 165
   * - corner east of bank 15
     - 7,437
     - no rows
     - no rows
     - 698
   * - whole L
     - 42,320
     - 15,312
     - 12,630
     - 12,630

The earlier floorplan had 34,883 um2 of rows. At the placement density of
0.62, and at the caps in the band (45%) and the strip (40%), the new rows
hold about 24,900 um2 of cells, against 15,312 um2 after placement repair
and 16,063 um2 after the clock tree, so area is enough. The displaced
cells did not go south, though. At global placement the band's left part
lost 623 um2 and the rows south of it 238 um2, while the corner gained
698 um2 and the strip 86 um2.

Some parts of the change pass on these numbers:

* The corner has 320 rows from x 351.324 to 437.400 um. Every row has an
  endcap at both ends and keeps the taps that the tap stage placed before
  the cut (1,122 in the corner), and no tap is left in the bank row west
  of it.
* Every bank clock pin is now at y 132.72 um, 1.50 um above the top row of
  the band, where the clock stage puts its buffer. It was at 215.89 um,
  84.7 um from any row. A BUFx12 at SS driving the 25 fF pin and about 2 um
  of M5 has an output transition of about 33 ps (the kit's table gives
  32.3 ps at 23 fF), so the 60 ps limit holds with 27 ps to spare. The old
  84.7 um of M5 (1.63 kOhm, 14.6 fF) gave about 127 ps at the pin.
* Each pair channel still takes 534 wires at its mouth: 278 enter (write
  data, address, enables and clock of two banks) and 256 read bits leave.
  The flip changes only which of them are long. The channel holds 211 M3,
  158 M5 and 118 M7 tracks, 361 after the 0.25 adjustment, so about 173
  wires a pair are taken over the banks on M5 and M7 through M6 jogs.
  Over one pair pitch there are about 1,110 such tracks after the straps
  and the adjustment. At 60 um above the row about 353 wires cross a pitch
  (168 read bits and 185 of the 1,104 channel outputs), 32% of them.
* The read bits now leave from the upper half of the pin edge. Bit 0 is
  85.0 um above the band (it was 1.1 um), bit 127 is 48.5 um above it,
  and a bit is 47.3 um longer on average. The worst added wire costs about
  27 ps on M3 (3.05 kOhm, 12.9 fF, late derate included), 15 ps on M5 and
  9 ps on M7. The SRAM's 218 ps, 240 ps derated, does not grow with load,
  but its output transition grows by 0.44 ps per fF, about 6 ps here. The
  earlier worst read path had +137.6 ps, so about +110 ps is expected,
  with the earlier bank clock adding to it.
* The write data pins now lie 9.3 to 45.9 um above the band (40.3 to
  76.9 um before), and address and enables 2.4 to 6.1 um (80 to 84.5 um
  before). These wires are 31 um and 78 um shorter.

Nine faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The floorplan check still asks every facing pair to be MY and R0,
       so it fails on all eight bank pairs (``FAIL pairs_fakeram_256x128
       8 facing pairs, 8 wrong``, run on the new floorplan database). CI's
       ``make check-floorplan`` and the own checks' final floorplan check
       then fail.
     - major
     - With ``BANK_FLIP`` set, the check accepts R180 and MX for the bank
       master only and also asks that each bank's clock pin lies in the
       lower half of the row. The shadow queue keeps MY and R0. A bad
       copy with one bank pair left as MY and R0 must fail.
     - ``make check-floorplan``, ``make check-floorplan-bad`` with the
       new bad case
   * - G2
     - The cap works in global placement only. On the earlier floorplan
       the band's left part went from 30% at global placement to 60% after
       repair, with 10 um bins at 65 to 91% from x 40 to 200 um. Of its
       1,871 um2, about 710 um2 are repair's long-wire buffers. The flip
       makes the read wires in the channels 47 um longer on average, and
       the nearest rows for their buffers, and for the 32 macro clock
       buffers, are in the band. The new 9% at global placement therefore
       says little about the band after repair and the clock tree.
     - major
     - Keep the band's density through repair and legalization, for
       example with a hard blockage on every other row pair of the band
       (the legalizer honours hard blockages) or padding on cells placed
       there. Measure the band in 10 um bins after placement and after
       the clock tree, as F1 did.
     - band bins under the row on the placed and clock-tree databases of
       the next placement run (every bin at most 62%)
   * - G3
     - Global placement puts 749 cells (98 um2) over the bank row, where
       no row is left. 596 of them sit more than 60 um above the
       row's bottom, the deepest 80.3 um, while legalization may move a
       cell at most 60 um vertically. The earlier floorplan had 183 and
       121. The nearest rows of a channel are those of the band below it,
       so these cells have no legal site within reach. This is a likely
       cause of the earlier placement that did not leave detailed
       placement within 40 minutes (F1).
     - major
     - Move every cell whose centre lies in the bank row down to the band
       before legalization, or raise the vertical limit to at least 90 um.
       The channels could also be filled with a placement blockage that
       global placement sees as fully dense.
     - the next placement run's log (detailed placement ends and the
       ``place:`` lines follow), and a count of cells over the bank row at
       global placement
   * - G4
     - The capped band is 12 um high, but the wiring along the row is not.
       The write rotation sends all four lanes (512 nets) to every bank,
       and the read gather needs at least 512 nets at a mid cut once every
       lane's OR tree is reduced along the way. The band holds about 480
       horizontal tracks after the adjustments (160 M2, 187 M4, 134 M6).
       The 1,024 nets need about 26 um of height at full use, and the
       earlier violations filled two 20 um rows of the route's map
       (y 100 to 140 um).
     - moderate
     - Cap at least 26 um under the row (``BANK_BAND_HEIGHT_UM``), in two
       steps if the area south of it cannot take the cells at once.
     - global route congestion map under the row, then the detailed
       route's violation map
   * - G5
     - The bank clock now comes about 50 ps earlier, from the 84.7 um of
       clock wire that is gone. The read path gains from it, and the write
       data, address and enable paths into the banks lose it. Their wires
       are shorter, by only 10 to 20 ps. No figure for these paths was
       taken on the earlier floorplan, so nothing shows that they keep
       their setup margin to the bank's 50 ps setup (55 ps derated).
     - moderate
     - Report the worst setup and hold paths ending at ``wd_in``,
       ``addr_in``, ``ce_in`` and ``we_in`` of every bank, and record them
       with the read path's.
     - timing report of the next clock-tree database, grouped by bank
       input pin
   * - G6
     - The channel outputs had +19.2 ps (``cache_data[199]``) against
       their 500 ps output delay. The cap moves the FIFO heads up to 12 um
       further south, adding about 5 ps of M5 wire and 3 ps at the driver,
       and the 0.25 adjustment makes detours over the banks more likely.
       The read bits now share the upper half of the banks' M5 and M7 with
       these wires.
     - moderate
     - Leave the FIFO heads out of the cap (or place them by hand under
       the pins), and check the output budget after global route.
     - output paths of ``io_*``, ``cache_*`` and ``mem_*`` in the
       placement and global route timing reports
   * - G7
     - The corner draws 698 um2 at global placement, 385 um2 of it from the
       credit return, which is pulled toward the ``tx_credit`` pins on the
       notch top edge (up to x 421.0 um). Its other ends lie in the left
       part, so its wires run back through the 21 um notch strip, which
       already carries the 1,068 bank wires of the two notch pairs.
     - moderate
     - Cap the corner's density, or keep the credit return west of the
       notch with a region, unless the strip shows no overflow.
     - global route congestion in the notch strip; ``tx_credit`` output
       paths in the timing report
   * - G8
     - The specification's Floorplan section still says that the row is
       free of cells across the die, that its rows and taps are removed,
       that one bank of a pair is mirrored, and that the read pins are on
       the lower half of the pin edge. It does not mention the band's cap.
     - minor
     - Describe the flipped pairs (clock, address and enables at the south
       end, write data on the lower half, read data on the upper half),
       the row ending at x 351.32 um with the corner's rows kept, and the
       band's cap.
     - the specification
   * - G9
     - The comment on the global route adjustments says that a quarter is
       held back as in the kit's own flow, but the kit's flow holds back
       half by default. The earlier route took 22 minutes to reach no
       overflow with lighter adjustments, and with an overflow limit of 0
       the new route may stop after its 20 congestion iterations.
     - minor
     - Correct the comment. If the route stops, report its overflow by
       layer and region before any setting is changed.
     - global route log of the next run (overflow and wall time)

Three things were not checked: the power rails of the corner rows and the
static drop there, the detailed placement and clock tree of the new
floorplan (that run had not finished), and the abstract LEF, which is
written from the final layout. The read path and clock figures above are
hand estimates, not timing reports.

What became of the faults, by the runs of the second floorplan record:

* G1 is fixed. The floorplan check takes R180 and MX for flipped bank pairs
  (CI's floorplan check passed on the flipped floorplan). The bad case with
  one unflipped pair was not added.
* G2 and G4 are not fixed. The 45% cap on 26 um under the row emptied the
  band to 8% at global placement and sent its cells to the open corner, and
  setup started 1.3 ns further behind, so the cap is off. Repair still
  fills the band.
* G3 led to moving cells off the row before repair and before legalization.
  Moved onto one row or spread over 20 um, they kept detailed placement
  running for more than 25 and 40 minutes, and a run without the move was
  slow as well. The third placement record found the cause, which the
  review had not named: the 1,107 port buffers of the north-edge pins stand
  in the strip north of the row, which has no rows, beyond the legalizer's
  vertical limit. They now go to the row's foot with the cells over the row,
  and legalization takes under a minute.
* G5 was measured after the tree on the flipped floorplan (f5973b6, SS for
  setup, worst corner for hold, estimated wires): the bank clock pins read
  380 to 464 ps against flops of 372 to 463 ps. Into the banks, setup is
  +340.7 ps at ``wd_in``, -20.4 ps at ``addr_in`` (bank 0), +130.6 ps at
  ``ce_in`` and +605.0 ps at ``we_in``, and hold is -7.5 ps at ``wd_in``
  (bank 6, at FF) and at least +12.3 ps at the others. So the address path
  into bank 0 misses, and the write data's hold is the worst hold left.
  G6 is open, since the flipped floorplan has not been routed.
* G7 is fixed by holding the corner to 30% (89 um2 at global placement).
* G8 is fixed in the specification's Floorplan section.
* G9 is fixed in the comment. The first global route with the new
  adjustments was stopped after almost two hours of extra iterations, and
  the judging runs now stop after a few.

Bank row by class
-----------------

Commits 96c74d6 and 5d5bd2c place the banks by class (bank number mod 4),
one class to a quarter of the row, and register the write lanes in class
order, so that bank ``b`` takes lane ``b mod 4`` with no select. The change
was reviewed on its placement, global route and tree databases (fourth
placement record) before detailed routing. Global route after placement
fell from 4,186 to 9 overflow, and after the tree to none. The read path
from the bank pins to the lane register went from -118 ps to +178.6 ps
after the tree. Thirteen faults were found.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 26 18

   * - id
     - fault
     - severity
     - fix
     - shown by
   * - K1
     - The floorplan check paired the banks by name, so all eight pairs of
       the class order read as wrong, and CI's floorplan check failed.
     - major
     - Pair the macros by position, and add the bad case of one bank turned
       the wrong way.
     - ``make check-floorplan`` and ``check-floorplan-bad``
   * - K2
     - The new rotation ahead of the write lane register misses setup after
       the tree (-63.9 ps, 125 of 512 inputs). Its select starts at the live
       load's decode and drives 522 gates.
     - major
     - Work the class out for both sources from their own registers and
       pick it by the replay load, as the data is.
     - write lane register inputs after the tree
   * - K3
     - The start utilization (46.98%) is outside the check's 48 +- 1%, since
       the RTL lost 1,913 cells and the outline is fixed.
     - major
     - With a fixed outline, judge the utilization as a ceiling.
     - ``make check-floorplan``
   * - K4
     - 29 cells of class 3 had their centres in the notch at global
       placement of the review's database.
     - moderate
     - None yet: the rebuilt global placement of main has none.
     - ``make check-floorplan`` in CI
   * - K5
     - The setup gain holds at placement only. After the tree the design
       read -153.8 ps / -34.0 ns, against -137.5 ps / -32.3 ns before.
     - moderate
     - Record the figures after the tree, and fix what limits them.
     - timing after the tree
   * - K6
     - The channel outputs use up their budget after the tree (io -4.0 ps,
       cache -0.4 ps). The FIFO heads sit at x 120 um, far from the io and
       cache pins. Design review G6 stays open.
     - moderate
     - Place each head register under its pins.
     - output paths after global route
   * - K7
     - The specification cited a run record that was not committed.
     - moderate
     - Commit the record.
     - the fourth placement record
   * - K8
     - The control unit test does not build (tracker ports it names no
       longer exist), so only the top-level testbench covers the write
       crossbar's new branch.
     - moderate
     - Bring the unit test to the current ports.
     - ``tests/unit/control/run.sh``
   * - K9
     - With no logic between the lane register and ``wd_in``, 45 write
       data pins miss hold at placement by up to 9.6 ps, and after the
       tree's repair the worst is +7.2 ps, under the flow's margin.
     - minor
     - Watch the pins after routing.
     - hold at ``wd_in`` at FF on the routed design
   * - K10
     - The specification said four banks a lane at every count, gave the
       old cell counts, and named the 2,048-bit register.
     - minor
     - Correct the Writes, Floorplan and Size sections.
     - the specification
   * - K11
     - ``start_bank[3:2]`` is unused (one more lint warning).
     - minor
     - Keep only the class.
     - ``make lint``
   * - K12
     - At 13 to 15 banks the class order falls back to number order with
       no message.
     - minor
     - Print a warning.
     - the floorplan log
   * - K13
     - Class 3's read gather sits in the corner's top rows and runs back to
       the lane registers at x 118 um (+178.6 ps still). Banks that are not
       written now see lane data on ``wd_in``; the power of that was not
       measured.
     - minor
     - none
     - none

Not checked in the review: detailed routing, the flow at 12 to 15 banks,
setup at TT and FF, IR drop, power, and timing on global-route parasitics.

What became of the faults:

* K1, K3 and K11 are fixed (4340528, ea53e2f). CI's floorplan check passes
  on the class order, and its bad case now fails on one bank turned the
  wrong way as well as on the moved pin.
* K2 is fixed in ea53e2f: after its tree the write lane register's worst
  input is -31.7 ps, 54 inputs. K5 is recorded in the fourth placement
  record (-81.0 ps / -5.44 ns after the tree of ea53e2f). K6 holds for now:
  after repair at global route the io outputs keep +7.7 ps and the cache
  outputs +19.6 ps (placement estimates), with the FIFO heads where they
  were, so a routed layout still has to show it.
* K7 and K10 are fixed in the fourth placement record and the
  specification.
* K12 is fixed: the floorplan prints a warning when the class order falls
  back to number order.
* K8 is fixed in the test alone. The control unit test now drives the
  tracker's and the crossbar's new ports as the top does, runs with the
  RTL's assertions on, and passes at 16 and 12 banks. Its model had
  expected a silent drop for a flit ahead of ``E`` in discard mode, where the
  retry rules ask for another retry of ``E``. With bank ``b`` taking lane
  ``b+1 mod 4`` in a scratch copy of the write crossbar it fails with 1,374
  errors at both counts. It runs the class-order branch only (12 and 16
  banks), and 13 to 15 banks were run once by hand.
* K4, K9 and K13 are open.
