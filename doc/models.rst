Protocol models
===============

We check the protocol of Agrimony-FlitRx with two Murphi models and the
rumur model checker. The message model follows flits, statuses, retries and
credits between the transmitter, the block and the transaction layer, with
no notion of time. The pipeline model runs the block cycle by cycle on one
channel and checks the timing that the specification states. Both are kept
at the smallest sizes at which requests still collide, so that each run ends
within five minutes on four threads.

Every property is checked in every reachable state. Ownership, data and
order are checked at the transaction layer, which numbers every slot in the
order the transmitter sent it (a token) and asserts that the slots it keeps
on a channel are exactly the transmitted tokens, in order, with no damaged
slot among them. A slot kept twice or lost shows up as a wrong token, or as
a link that never drains.

Running the models
------------------

``make -C model model`` builds both verifiers (rumur, then ``cc -std=c11 -O2
-mcx16``), runs them and judges each run. The same target also runs a few
variants of the models in which one constant is changed. Each variant shows
that a check fails on a bad input, or keeps a fault of the specification on
the list until the specification changes. The runs are not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - run
     - changed constant
     - expected
     - result
   * - ``messages``
     - none
     - no error
     - 2,449,189 states, 83 to 100 s
   * - ``pipeline``
     - none
     - no error
     - 3,633,755 states, 73 to 81 s
   * - ``messages_lose_in_discard``
     - ``LOSE_IN_DISCARD``
     - link does not drain
     - listed miss, C1
   * - ``messages_row_four_first``
     - ``ROW_FOUR_FIRST``
     - link does not drain
     - fails as expected, C2
   * - ``pipeline_withdraw_filled_only``
     - ``WITHDRAW_RESERVED``
     - reissued half 0 misses F+6
     - fails as expected, C3
   * - ``pipeline_forward_before_accept``
     - ``FORWARD_AFTER_ACCEPT``
     - reissued half 0 misses F+6
     - fails as expected, C4
   * - ``pipeline_place_replayed_at_l2``
     - ``PLACE_REPLAYED_AT_L2``
     - retry raised for a flit that met no error
     - fails as expected, C5

The target prints ``model: 6 passed, 0 failed, 1 listed miss`` after about
four and a half minutes, compiling included. Each run has a limit of 300 s. A listed
miss that stops failing is reported as a failure, so that the list is kept
up to date. ``make -C model proposal`` checks the rule proposed for C1
(2,659,249 states, 101 s, no error). ``make -C model liveness`` runs rumur's
own liveness check on both models, which is single-threaded and slower than
the drain rules that stand in for it in a normal run. It found no error
(message model 293 s, pipeline model 475 s, same state counts as above). The runner also fails when rumur is missing,
when a constant to change does not exist, when a run times out, and when a
failing run fails for another reason than the one expected.

Message model
-------------

The transmitter sends flits with new numbers while it has credits and room
in its replay window, and replays from the requested number when a retry
request reaches it, without spending credits again. Flits travel in order
over a link that can lose a whole flit. The block takes the flit at the head
of the link in two steps, half 0 first, then half 1 together with the flit
decision, so transfers, statuses, retries and credit returns interleave
freely with the halves. The transaction layer accepts transfers whenever it
likes, holds the uncommitted ones until their status and then keeps or drops
them.

The model follows the specification's tracker (expected number, discard
mode, the half 0 committed mark), the decision table, cancel with rewind and
reissue, the receive buffer with its guard, flit descriptors and both kinds
of credit. An unexpected message is an error. Examples are a retry for a
flit the transmitter no longer holds, a status that meets an uncommitted
transfer of another flit, halves of one flit whose numbers disagree, a
credit returned twice, and a descriptor queue that overflows.

.. list-table:: Sizes of the message model
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - model
     - design
   * - sequence numbers
     - 2 bits, ahead means 1
     - 10 bits, ahead means 1 to 511
   * - channels
     - CXL.cache and CXL.mem
     - three
   * - slots of a half
     - cache 0 to 2, mem 0 or 1, at most 2
     - up to 7
   * - slot credits, flit credits
     - cache 2 and 2, mem 1 and 1
     - region less 4, and 64
   * - guard
     - 2 slots (a model half has at most 2)
     - 4 slots
   * - transmitter replay window
     - 2 flits
     - outside the block
   * - flits on the link
     - 2
     - any
   * - retry requests on the way
     - 1
     - any
   * - channel output
     - 1 transfer of 1 slot
     - FIFO of 4 transfers

The fault model is abstract. A half passes or fails its CRC. Half 0 may also
pass with damaged data (an escape), but only where the FEC finds it, that is
when half 0 was released, half 1 fails and the locator corrects a byte of
half 0. The locator then reports correctable, possibly touching a released
half 0, or uncorrectable, and each corrected half passes or fails its
recheck. A flit may be lost only when another flit follows it on the link,
because a lost last flit needs the transmitter's own timer, which is outside
the block. The default run loses flits only outside discard mode (see C1).

A few steps are folded together to keep the state count down, and each of
them removes only orderings that do not matter to the protocol. Credits
reach the transmitter at once, the read side moves a slot to the channel
output as soon as there is room, and the transmitter frees a flit as soon as
the expected number has passed it and no retry is on the way. That last rule
stands in for the acknowledgement, which is outside the block. Numbers and
tokens are stored relative to the oldest held flit and to the next token the
transaction layer expects, so rotated states are stored once.

Deadlock freedom is checked by a rule that, from every reachable state, runs
the link with no new flits, no errors and a transaction layer that is always
ready, and asserts that it drains within 40 steps. Drained means that the
link and every queue are empty, every transmitted slot has been kept, every
credit is back, and the block awaits nothing but the next new flit. This is
a witness for "the link can always recover". The full check (rumur's
``liveness`` property on the same condition) gives the same answer.

The message model leaves out time, the CXL.io channel, runs longer than two
slots, transfers of more than one slot, the acknowledgement path, escapes
that the FEC does not locate, escapes that damage a sequence number and
corrections that pass their recheck although they are wrong.

Pipeline model
--------------

Each firing of the rule ``cycle`` is one ``clk`` cycle. The environment
chooses what the transmitter puts on the pins, the CRC outcome of the half
whose second CRC stage falls in the cycle, the locator outcome at F+3, the
recheck outcomes at F+4 and the channel's ready. The block then moves every
stage by one cycle: live and replay paths with the lag of four, the catch-up
rule, write cycle A ahead of the CRC result, releases at L+3 and L+7, the
flit decision at F+3, the write-side rewind at the end of F+3 and the
read-side rewind at the end of F+4, commit or withdrawal at the end of F+5,
status and retry at F+6, the forward path, bank reads that lose to a write
of the same bank, and the FIFO with its reserved places.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - model
     - design
   * - flits in one run
     - 3 new flits and their replays
     - unbounded
   * - flit copies with an error
     - 2
     - unbounded
   * - cycles with ready low
     - 2
     - unbounded
   * - channels, port width
     - one, 1 slot
     - three, 2 or 4 slots
   * - slots of a flit
     - 0 to 2 in each half, at most 2 in all
     - up to 14
   * - banks, region, guard, credit
     - 2, 4 slots, 2, 2
     - 12 to 16 banks, 1,024 or more slots, 4
   * - FIFO
     - 2 places
     - 4 transfers
   * - tracker window
     - 3 flits
     - 16 flits
   * - sequence numbers
     - 2 bits, no wrap in 3 flits
     - 10 bits

Besides data, order and ownership, the pipeline model checks the timing
claims. Every offered transfer carries ``committed = 1`` exactly when its
flit's status has gone out, which makes the cancel at F+6 observable. Every
released half with slots that met no contention in the specification's
sense, a corrected one included, has its first slot at the output by L+8. A
reissued half 0 that met no contention is at the output at F+6. No retry is
raised for a flit that met no error, because this model loses no flit.
Contention is taken literally from the specification (Latency bounds): a
cycle from L to L+8 in which ready is low while a transfer is offered, an
older slot of the channel released and not yet taken at L, or a reissued
half passing through the write crossbar in that time.

The drain check runs only from states with no flit in the tracker. Idle
cycles take every state to such a state, so a state that cannot drain is
always followed by one that the check sees. Here too rumur's liveness
check on the same condition gives the same answer.

The pipeline model leaves out the second and third channels and with them
run B (write cycle B never carries a slot here), transfers of several slots,
sequence wrap, loss of flits, flit credits and descriptors, the shadow
queue's capacity, the register port and the counters.

Readings taken while writing the models
---------------------------------------

Where the specification allows more than one reading, the models take the
one below. C2 to C5 show that the other reading fails.

* Row 1 of the decision table (Flit decision) takes precedence. A flit whose
  halves both passed and were released is committed whatever the locator
  reports, with no retry. On the replay path the same holds for halves that
  passed but were held.
* A failed half whose locator finds no error is treated like a failing
  recheck, because the linear recheck of the replay engine then sees a
  non-zero remainder.
* The status of an uncorrectable flit whose halves both failed, whose number
  is unknown, carries E.
* A flit is placed by its first passing half, or by its corrected number. A
  flit placed behind E (or ahead of it in discard mode) is dropped whole,
  with no status and no retry, even if its other half is uncorrectable.
* Discard mode ends when a half of flit E is taken. The half 0 committed
  mark is set by any copy of flit E that released or dropped its half 0, and
  is cleared only when half 1 of E is decided.
* On the replay path a half's number is compared with E at F+3 of its flit
  or later, never at its L+2.
* The live write cycle A is left out while the replay path owns the write
  crossbar.
* The forward path tests for a free output register after the same cycle's
  acceptance and withdrawal.
* A withdrawal also takes places reserved by bank reads already granted, and
  their data is dropped when it arrives.
* A bank read granted in a cycle may take a FIFO place freed by an
  acceptance in the same cycle.

What the models found
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 18 46

   * - id
     - property that failed
     - cause
     - state
   * - C1
     - link does not drain
     - specification
     - listed miss, rule change proposed and checked
   * - C2
     - link does not drain
     - specification (two readings)
     - model takes the safe reading
   * - C3
     - reissued half 0 misses F+6
     - specification (two readings)
     - model takes the safe reading
   * - C4
     - reissued half 0 misses F+6
     - specification (two readings)
     - model takes the safe reading
   * - C5
     - retry raised for a flit that met no error
     - specification (two readings)
     - model takes the safe reading
   * - C6
     - slots in the buffer are charged to the transmitter
     - message model
     - fixed in the model

Each case below is written as a directed testbench scenario.

C1, loss of the replayed flit in discard mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the trace, the transmitter sends flit 0 with one CXL.mem slot in half 1
and flit 1 with one CXL.cache slot in half 0. Flit 0 is lost. Flit 1 passes
with number 1, ahead of E = 0, so the block treats it as uncorrectable,
raises retry 0 and enters discard mode. The transmitter replays flits 0 and
1, and the replayed flit 0 is lost again. The replayed flit 1 passes in
discard mode with a number other than E and is dropped silently. Nothing
more arrives, E stays at 0 and the block waits for ever. In normal mode the
same loss is caught by the ahead rule, so only discard mode lacks a way to
notice it.

As a testbench case, send flits n and n+1 with data, leave out every beat of
flit n, expect ``tx_retry_valid`` with ``tx_retry_seq = n``, then replay n
and n+1 with flit n left out again. Today the block stalls. With the rule
below it must raise retry n again at F+6 of the replayed flit n+1, and after
a clean replay every slot must be delivered once, in order.

The rule to change is in the list for discard mode of the specification's
section Retry, discard and sequence numbers. The item "a flit whose halves
pass with another number is dropped silently, with no status" should become
two items. A flit whose halves pass with a number ahead of E (1 to 511)
raises the retry again for E, with no status. A flit whose halves pass with
a number behind E is dropped silently, with no status. The model with this
rule and with losses in discard mode passes (``make -C model proposal``).
The rule costs extra retries, because every flit that was already on its way
when the first retry went out now raises one, and each restarts the
transmitter's replay. A discard-mode timer that raises the retry again when
E has not arrived within a round trip would avoid that, but it was not
modelled.

C2, rows 1 and 4 of the decision table overlap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the trace, flit 0 carries one CXL.mem slot in half 1 and flit 1 one
CXL.cache slot in half 0. Both halves of flit 0 pass and are released, so E
moves to 1 when half 1 is decided at F+2. At F+3 the locator reports
uncorrectable. Read as row 4, the block raises retry 1 and marks the awaited
flit's half 0 as committed, but the awaited flit is now flit 1. Flit 1's
half 0 then arrives with number E and is dropped as already committed, so
its CXL.cache slot is never delivered.

As a testbench case, send a flit with clean data whose FEC pattern is
uncorrectable only in the check bytes (for example equal damage to flit
bytes 134 and 137, so code 2 sees S0 = 0 and S1 non-zero while both CRCs
still pass), followed by a flit with data in half 0. Expect a commit status
for the first flit, no ``tx_retry_valid``, and every slot of the second flit
delivered.

The section Flit decision should say that when both halves passed their CRC
and were released, the flit is committed whatever the locator reports, and
no retry is raised. It should also say that the half 0 committed mark comes
only from a flit whose half 1 was not released.

C3, a bank read of half 0 in flight at the cancel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the trace, one flit carries two slots in half 0 (the model port carries
one slot, so the second slot needs a bank read) and none in half 1. Half 0
passes, is released at F+1 and its first slot is forwarded, offered at F+2
and taken. Half 1 fails its CRC at F+2, and its write cycle A takes both
model banks in that cycle, so the bank read of the second slot is granted at
F+3. Then at F+3 the locator corrects half 1 and also touches half 0, so the
flit is cancelled. The read-side rewind at the end of F+4 does not stop the
read already granted, whose data reaches its FIFO place at the end of F+5.
If the withdrawal at the end of F+5 takes only transfers whose data is in
the FIFO, that read survives. The forward of the reissued half 0 at F+5 then
finds a place reserved and is refused, and at F+6 the port offers the
cancelled flit's second slot with ``committed = 0`` instead of the reissued
first slot.

As a testbench case, send one flit with a CXL.io run of seven slots in half
0. On the 2-slot port that is four transfers, the first forwarded at F+1 and
the others read from banks at F+2, F+3 and F+4, so two reads are still in
flight at the withdrawal at the end of F+5. Damage one byte among half 0
bytes 6 to 11 (the CRC does not cover them, so half 0 passes and the
correction touches it) and one byte of half 1, and keep ``io_ready`` high.
Expect the reissued first transfer with ``io_committed = 1`` at F+6, and no
transfer of the flit with ``io_committed = 0`` at F+6 or later. Repeat with
``io_ready`` low from F+2 to F+5.

The section Status and committed flag should say that the withdrawal also
takes places reserved by bank reads already granted, and that their data is
dropped when it arrives.

C4, the forward path and the same cycle's withdrawal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace is that of C3. If the forward path looks for "no place reserved"
before the acceptance and the withdrawal of the same cycle, the withdrawn
read of the cancelled half 0 still counts at F+5. The reissued half 0 is
then read from its banks, at F+6 at the earliest, and reaches the port at
F+9 instead of F+6. The same happens when the output register holds a
transfer that is taken in F+5.

The testbench case of C3 covers it, together with a second case in which the
first transfer of half 0 is still in the output register at F+5 and is taken
in that cycle.

The section Channel output should say that the forward path takes the output
register when it is empty after the acceptance and the withdrawal of the
same cycle.

C5, comparing a replayed half's number too early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the trace, flit 0, with one slot in half 0, has its beats in cycles 0 to
3, and its half 0 fails the CRC in cycle 3, which starts replay mode. An
empty flit 1 follows back to back (beats in cycles 4 to 7). Flit 0's half 1
passes in cycle 5 and is held, and flit 0 is committed at F+3 (cycle 6) with
half 0 corrected. Flit 1's half 0 passes its CRC in cycle 7. E is still 0
then, because it moves on only when flit 0's half 1 is decided on the replay
path in cycle 9 (F+6). Compared in cycle 7, flit 1 looks ahead, is treated
as uncorrectable, and a retry goes out although nothing was lost.

As a testbench case, send two back-to-back flits with data, the first with
one correctable byte error in half 0. Expect no ``tx_retry_valid`` and every
slot delivered once, in order.

The section Retry, discard and sequence numbers should say that a half that
goes through the replay path is compared with E when it is decided on that
path, not at its live CRC check. The previous flit's half 1 is decided at
its F+6, which is at most this flit's F+2, so this flit's F+3 is early
enough.

C6, the half 0 committed mark lost on a second retry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was a fault of the first version of the message model, and the
specification is right. It is listed because a tracker can make the same
mistake.

In the trace, flit 0 carries one CXL.cache slot in each half. In the first
copy both halves fail, the locator corrects them, half 0 passes its recheck
and is released, and half 1 fails its recheck, so the block raises retry 0
and marks half 0 as committed. In the second copy half 0 fails, half 1
passes and the locator reports uncorrectable, so the block raises retry 0
again. The model set the mark from this copy alone and so cleared it. In the
third copy both halves pass, and half 0 was released a second time.

As a testbench case, send the three copies above. Expect the slot of half 0
exactly once, then the slot of half 1.

Seeded bugs
-----------

Each model was run once with a deliberate bug, in a copy outside the
repository, to see that its checks catch it. The line numbers are those of
the copies.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - model
     - bug
     - rumur output
   * - message
     - the tracker raises a retry only when it is not yet in discard mode, so
       a second uncorrectable copy of E raises none
     - ``Assertion failed: messages.m:1004.3-40: link does not drain``
       (6,678 states)
   * - message
     - a cancel also withdraws committed transfers of the flit's number
     - ``Assertion failed: messages.m:290.5-82: kept stream differs from the
       transmitted stream`` (71,335 states)
   * - pipeline
     - commit and withdrawal move from the end of F+5 to the end of F+6, and
       the withdrawal also takes committed transfers
     - ``Assertion failed: pipeline.m:852.5-853.48: committed flag disagrees
       with the status`` (27,874 states)

The pipeline model alone does not see a cancel that withdraws committed
transfers at the right time (3,633,755 states, no error). Its three flits
never repeat a number, and at F+5 no committed transfer of the cancelled
flit is queued, because the reissued half 0 is released after the
withdrawal. The message model catches that bug through an older flit of the
same number.

Weaknesses and what is not checked
----------------------------------

* The drain rules follow one schedule (replay as soon as possible, ready
  always high). Rumur's liveness check agrees for both models, but it runs
  only in the separate ``liveness`` target, which takes about 13 minutes.
* The L+8 bound holds in the pipeline model only at its sizes (halves of at
  most two slots, a port of one slot). At the design's sizes it was not
  checked. Worked by hand from the tables of the specification, a CXL.io
  half of seven slots (four transfers) released live at L'+3 has its last
  transfer read at L'+6 and offered at L'+9. A half of the same channel with
  L = L'+2 is not forwarded, so its first transfer is read at L'+7 at the
  earliest and offered at L'+10 = L+8. One lost bank read makes it L+9, and
  neither case is contention as defined, because the older half is released
  only at L+1. The contention list in Latency bounds should probably include
  older slots of the channel released after L and reads lost to writes.
* The fault model trusts the CRC except where the FEC locates an escape in
  half 0. An escape in a flit whose halves both pass is committed by row 1,
  which is outside every check here.
* The guard check of the message model follows from its credit count. The
  pipeline model checks the guard against the timing of write cycle A and
  the rewinds, but only with a guard and a model half of two slots.
* The pipeline model has one channel and no sequence wrap, and the message
  model has no time. A fault that needs both, such as a cancel on one channel
  racing a forward on another, is not covered.
