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
