Agrimony-FlitRx specification
=============================

Agrimony-FlitRx is the receive flit layer of one x8 CXL 3 host port. It takes
256-byte latency-optimized flits from the logical PHY as four 512-bit beats,
checks each 128-byte half on its own CRC, corrects failed halves with the
flit's FEC, and unpacks the 16-byte slots into a banked receive buffer that
feeds the CXL.io, CXL.cache and CXL.mem outputs. It is one flat block in
ASAP7 at 1.0 GHz with NUM_BANKS receive-buffer macros and eight shadow-queue
macros. The top module is ``flitrx``.

This document is the plan that the RTL, the reference model and the
testbench are written from. The ports, registers and the outcome of every
collision seen at the ports are in the interface document. Cycle numbers
below count from the cycle in which a beat is on the pins: the input
register captures it at the end of that cycle.

Flit format
-----------

A flit is 256 bytes, delivered as four beats. Beat ``b`` carries flit bytes
``64b`` to ``64b+63``, with byte ``j`` of the beat on ``phy_data[8j+7:8j]``.
``phy_start`` is asserted with beat 0, and the four beats of a flit arrive in
four consecutive cycles with ``phy_valid`` high. Idle cycles only fall
between flits.

The front end checks this framing. An idle cycle or a start where beat 1, 2
or 3 is due cuts the flit short, a beat without a start where beat 0 is due is
dropped, and each of these counts as one framing error. A start that cuts a
flit begins the next flit in that cycle. A flit cut before its beat 1 leaves
nothing behind, so its slot in the shadow queue is reused. A flit cut after
its beat 1 has a complete half 0, which may already have been released, so
it keeps its slot and is decided as a flit that was lost (see Flit
decision).

Half ``h`` is beats ``2h`` and ``2h+1``, that is flit bytes ``128h`` to
``128h+127``. We number the bytes of a half ``k = 0 .. 127``. A half holds
eight 16-byte slots, slot ``s`` being half bytes ``16s`` to ``16s+15``.
Slot 0 is the control slot and slots 1 to 7 are data slots. Slots 0 to 3
travel in beat ``2h`` and slots 4 to 7 in beat ``2h+1``.

Control slot
~~~~~~~~~~~~

============  =======================================================
half byte     contents
============  =======================================================
0             sequence number bits 7:0
1             bits 1:0: sequence number bits 9:8; bits 7:2 zero
2             run A: bits 1:0 channel, bits 4:2 length, bits 7:5 zero
3             run B: same layout as run A
4, 5          CRC-16, byte 4 holds bits 7:0 and byte 5 bits 15:8
6 to 11       half 1: the six FEC check bytes; half 0: zero
12 to 15      zero
============  =======================================================

Channel codes are 0 (none), 1 (CXL.io), 2 (CXL.cache) and 3 (CXL.mem). Both
halves carry the flit's sequence number, so either half can be released on
its own.

Run descriptor
~~~~~~~~~~~~~~

Run A starts at slot 1 and run B follows it directly. Unused slots come last
and are zero. A descriptor is valid when bits 7:5 of both run bytes are zero
and it has one of these forms:

* no run: both channels 0 and both lengths 0 (an empty half);
* one run: run A of channel 1, 2 or 3 with length 1 to 7, run B channel 0
  and length 0;
* two runs: run A and run B of channels 2 and 3, in either order, each of
  length 1 to 4 and together at most 7.

So a half carries CXL.io alone, or CXL.cache and CXL.mem. A half with a good
CRC and a descriptor of any other form is released as an empty half and
counted as a descriptor error.

CRC
~~~

Each half carries a CRC-16 with the polynomial ``0x8BB7``
(``x^16+x^15+x^11+x^9+x^8+x^7+x^5+x^4+x^2+x+1``), initial value zero, no
reflection and no final inversion. The message is the 128 bytes of the
half in order, most significant bit of each byte first, with half bytes 4 to
11 taken as zero, so neither the CRC field nor the FEC field is covered.
Because the initial value is zero the CRC is linear in the data, which the
hardware uses twice: each beat's contribution is computed on its own, and
the CRC of a corrected half is checked from the received half's remainder
and the located error bytes alone (see Replay engine).

The *remainder* of a received half is the computed CRC XOR the received CRC
field. The half passes when its remainder is zero.

Worked examples are in ``tests/cases/crc_vectors.txt``, which the
reference model writes: each line gives a half and its CRC.

FEC
~~~

The FEC is three byte-interleaved codes over GF(2^8) with the primitive
polynomial ``x^8+x^4+x^3+x^2+1`` (``0x11D``) and ``alpha = 0x02``. Flit byte
``i`` belongs to code ``c = i mod 3`` at index ``q = i div 3``, so code 0
has 86 bytes (q = 0 .. 85) and codes 1 and 2 have 85. For each code the
syndromes are

* ``S0 = XOR of every byte of the code``
* ``S1 = XOR over q of alpha^q * byte(q)``

over all 256 bytes of the flit, check bytes included. The six check bytes
are flit bytes 134 to 139 (half 1 bytes 6 to 11). Each code owns two of
them: code 2 owns bytes 134 and 137, code 0 owns 135 and 138, code 1 owns
136 and 139. The transmitter first fills in both CRCs (with the FEC field at
zero) and then chooses the check bytes so that all six syndromes are zero.

Decoding, per code:

================  ==============  ================================================
S0                S1              outcome
================  ==============  ================================================
0                 0               no error
non-zero          non-zero        ``p = log(S1/S0)``; if ``p`` is below the code's
                                  length, byte ``q = p`` is corrected by XOR
                                  with ``S0``, else uncorrectable
0                 non-zero        uncorrectable
non-zero          0               uncorrectable
================  ==============  ================================================

The flit is uncorrectable if any code is. A correction of a check byte is
legal and changes no data.

Units and data flow
-------------------

=========================  =================================================================
unit                       job
=========================  =================================================================
``rx_ingress``             PHY input register, beat index, flit index, framing
``crc_check``              per-beat CRC contribution and per-half remainder, two stages
``fec_syndrome``           S0 and S1 of the three codes, accumulated over four beats
``fec_locator``            per code: error byte index, magnitude, uncorrectable
``shadow_queue``           eight ``shadow_ram`` (``fakeregfile_64x64``), one 512-bit row a
                           beat, 64 rows (16 flits)
``replay_engine``          re-reads the beat stream from the shadow queue four cycles behind
                           the live path, applies corrections, checks corrected halves
``flit_tracker``           per-flit state of the 16-flit window, expected sequence number,
                           release order, status, cancel and rewind, retry
``write_xbar``             selects the live or replay half and writes up to four slots a
                           cycle into NUM_BANKS banks
``rxbuf``                  NUM_BANKS ``rxbuf_bank`` (``fakeram_256x128``)
``read_sched``             per-channel read pointers, flit boundaries, bank arbitration
``read_xbar``              four 128-bit lanes, each selecting one bank, registered in the
                           SRAM's own cycle
``chan_out`` (x3)          transfer FIFO ending in the output register, forward path,
                           committed flag, status, cancel withdrawal
``credit_return``          flit descriptors, slot and flit credit returns, the guard
``reg_port``               four-phase register port in the ``reg_clk`` domain
``err_counters``           counters, thresholds and interrupt in the ``clk`` domain
``clock_gate``             ICG, test enable on ``scan_en``
``chan_out_gate_enable``   enable of one head data gate of ``chan_out``: its load, or ready
``sync_2ff``               two-flop synchronizer
``reset_sync``             reset synchronizer (synchronous reset out)
=========================  =================================================================

Every beat is written to the shadow queue in the cycle after it is on the
pins. On the live path a half whose CRC passes and whose sequence number is
the expected one is written to the receive buffer and released. A half that
fails is held, and every half behind it is held too, because halves are
released strictly in arrival order. The held halves are then written by the
replay engine, exactly four cycles later than the live path would have
written them.

Live path timing
~~~~~~~~~~~~~~~~

The half's last beat is on the pins in cycle L. The flit's last beat is in
cycle F, so half 0 has ``L = F-2`` and half 1 has ``L = F``.

=======  ====================================================================
cycle    live path of a half
=======  ====================================================================
L-1      beat ``2h`` on the pins
L        beat ``2h+1`` on the pins
L+1      CRC stage 1; both beats in registers; write crossbar register loaded
         with write cycle A at the end of the cycle; shadow write of beat
         ``2h+1``
L+2      CRC stage 2 gives the remainder; write cycle A at the bank pins
         (speculative); the release decision is registered at the end
L+3      write cycle B at the bank pins; descriptor, pointers and credits
         updated; forward of the first transfer into the output register
L+4      first slot valid at the channel output
=======  ====================================================================

Write cycle A holds run A of a two-run half, or the first
``min(length, 4)`` slots of a one-run half. Write cycle B holds run B, or
the rest of the single run (at most three slots). Each write cycle writes at
most four consecutive slots of one channel, so it touches at most four
consecutive banks.

Cycle A is written before the CRC result, at the write pointer of the
channel that the unchecked descriptor names, and does not move the pointer.
If the half is not released the slots are simply overwritten later. The
guard of four slots beyond every region's advertised credit keeps these
writes away from unread slots (see Credits).

Flit timing and status
~~~~~~~~~~~~~~~~~~~~~~

=======  =================================================================
cycle    flit
=======  =================================================================
F        beat 3 on the pins
F+1      syndromes final (registered at the end)
F+2      locator (registered at the end): per code the byte index, beat,
         lane, magnitude and uncorrectable; whether a correction touches
         half 0
F+3      flit decision: commit or cancel, retry, corrected-half CRC check;
         registered at the end
F+4      decision crosses the block (pipeline register)
F+5      at the channel outputs' status registers; queued transfers of the
         flit are committed or withdrawn at the end of the cycle;
         ``tx_retry_valid`` is registered at the end
F+6      ``*_status_valid`` on all three channels with the flit's sequence
         number; ``tx_retry_valid`` with ``tx_retry_seq``
=======  =================================================================

So the cancel latency is 6 cycles (bound 7). A status is sent for every
flit that the tracker processes, that is every flit that is not dropped for
its sequence number (see Retry), on all three channels at once. A flit cut
short after its half 0 is processed too, and for it F is the cycle in which
its beat 3 was due, two cycles after half 0's last beat.

Status and committed flag
~~~~~~~~~~~~~~~~~~~~~~~~~

A status decides one arrival. Every transfer that an arrival of flit ``n``
released and that is valid at an output before cycle F+6 of that arrival
carries ``committed = 0``. Every such transfer that is valid in cycle F+6 or
later carries ``committed = 1``. The status in cycle F+6 applies only to the
uncommitted transfers of the arrival that were accepted before cycle F+6:

* commit: the transaction layer keeps them;
* cancel: the transaction layer discards them.

A cancel also withdraws every uncommitted transfer of the arrival that is
still queued, including the one in the output register: in cycle F+6 that
register holds the next transfer instead (or nothing), although the previous
one was offered and not accepted. This is the one exception to the
valid/ready rule. Committed transfers of the same sequence number (an old
flit of the same number, or the corrected half reissued after the cancel)
are never withdrawn.

The status of an arrival ahead of ``E``, or of an uncorrectable or cut one,
carries the number ``E`` (see Retry), so a status of ``E`` can come while a
later arrival of ``E`` has released a half that is still uncommitted. That
half keeps ``committed = 0`` until its own arrival's status. Inside the block
each released half carries its arrival's flit slot (its tag), and a status
commits or withdraws only the uncommitted transfers and descriptor slots of
its own arrival's tag. Arrivals with uncommitted slots lie within a few
cycles of each other, far fewer than the 16 flit slots, so no two share a
tag. The transaction layer matches by number alone, which comes to the same:
a later arrival's first transfer is valid at its L+4, no earlier than F+6 of
any arrival before it, so none of it is accepted before that arrival's
status.

A retried flit can have its halves released by two arrivals. Half 0 comes
with the arrival that was uncorrectable or cut short, whose status commits
it, and half 1 with the replay, whose status comes later. Each half takes F
from its own arrival. Between the two statuses the rule asks for
``committed = 1`` on the slots of half 0 and ``committed = 0`` on those of
half 1, and a transfer has one flag, so slots of the two halves share no
transfer until the replay's status has gone out. The descriptor entry lets
the committed slots be read first and holds the replayed ones back until
then. The replayed half's timing keeps the rule as well: its bank reads
reach the output in its F+6 at the earliest, and its forward transfer takes
no older slot.

Flit decision
~~~~~~~~~~~~~

The decision in F+3 uses the live CRC results of both halves, which halves
were released, and the locator:

=====================================  ===========================================
case                                   outcome
=====================================  ===========================================
both halves passed and were released   commit, whatever the locator says
a half failed, correctable, no change  commit; held halves are corrected and
to a released half                     released by the replay engine
correctable and the correction         cancel; the tracker rewinds the channel
changes half 0, which was released     pointers to half 0's checkpoint and the
                                       replay engine reissues the corrected half 0,
                                       unless the correction touches half 0's run
                                       descriptor: then no reissue, and a retry
uncorrectable (locator), a correction  commit of what was released (a released
of the run descriptor of a half 0      half passed its own CRC), retry request,
that was not released, or the          discard mode
corrected-half CRC check fails
cut short by framing after half 0      as uncorrectable: commit of what was
                                       released, retry request, discard mode
=====================================  ===========================================

A flit cut short after its half 0 has no half 1 and no FEC result, so it is
lost as an uncorrectable flit is, and it is never cancelled. The tracker sees
the cut in L+3 of half 0, when half 1 does not follow it, and decides the
flit in the F+3 and F+4 slots that the flit would have had, where no other
flit's decision can fall. Its status is a commit of ``E``, so the transaction
layer keeps the transfers of a released half 0, and the retry of ``E`` brings
the flit back. The missing half 1 counts as a half that failed, so every half
behind the cut takes the replay path (see Replay engine). A copy of flit ``E``
that the transmitter sends directly behind the cut is then classed at its
own F+3, after the cut's F+4 has marked a released half 0 as committed, and
its half 1 is released after the cut's status. For example, flit 7 whose
beat 2 is lost to an idle cycle has half 0 released at L+2, the cut seen at
L+3, a commit of 7 and a retry of 7 at F+6 = L+8, and the resent flit 7 has
its half 0 dropped and its half 1 released.

The FEC acts only on a flit with a failed half. A flit whose halves both
passed and were released is committed even if its syndromes are not zero,
because nothing is held that a correction could serve, so a cancel always
finds half 1 unreleased.

If the cancel case is followed by a failing corrected-half check, the
status is still cancel (it is decided in F+3 from the locator alone), the
reissue is not released, and the flit is retried with half 0 not committed.
A correction of the run descriptor (flit byte 2 or 3) of a released half 0
takes the same course.

Half 0 is replayed in F+3, the cycle in which the locator's result first
stands in a register, and its run descriptor (flit bytes 2 and 3) steers the
write crossbar's pointers and lanes in that same cycle. There is no time to
correct and decode it there, so the write crossbar decodes half 0's
descriptor as received, one cycle ahead, and a flit whose correction
touches those two bytes is retried instead. Such a flit counts as
uncorrectable, not as corrected. Half 1's descriptor is corrected and
decoded in F+4, one cycle ahead of its replay, like every other byte.

Replay engine
~~~~~~~~~~~~~

The replay engine reads each beat back from the shadow queue two cycles
after it was on the pins (the row was written in the cycle before) and
delays it so that a half reaches the write crossbar exactly four cycles
after its live slot:

=======  =================================================================
cycle    replay path of a half
=======  =================================================================
L+2      shadow read address of beat ``2h+1``
L+3      shadow read data, registered
L+5      corrections applied to both beats; write crossbar register loaded
L+6      write cycle A at the bank pins
L+7      write cycle B; release; forward
L+8      first slot valid at the channel output
=======  =================================================================

A failed half 0 is corrected in F+3 (= L+5 of half 0), the first cycle in
which the locator is registered, so a lag of four is the least that serves
every half, and one lag serves all of them. The corrected half's CRC is
checked in F+3 without recomputing it: because the CRC is linear, the
corrected half passes when its received remainder XOR the CRC of the error
pattern is zero. The error pattern's CRC is the XOR, over the (at most
three) located bytes of that half, of ``e(x) * W(k) mod G``, where ``e`` is
the magnitude, ``k`` the byte of the half and ``W(k)`` a constant of 16 bits
looked up by ``k``: ``x^(8*(127-k)+16) mod G`` for covered bytes,
``x^(8*(k-4))`` for the CRC field bytes 4 and 5, and zero for bytes 6 to 11.

Replay mode starts with the first half that fails its CRC on the live path,
or with the half after a flit cut short, whose missing half 1 counts as a
failed half in the cycle in which it was due. From then on every half goes
through the replay path, four cycles late, until a half arrives whose live
write cycle A comes after the last replay write cycle, which needs a gap of
at least four idle cycles between two halves. That half and those behind it
take the live path again. A half in replay mode that meets no other
contention therefore reaches the output at L+8, which is the bound.

Halves that passed on the live path and that no correction touches are not
checked again on the replay path. A replayed half that belongs to a flit in
discard mode is not written.

Cancel and rewind
~~~~~~~~~~~~~~~~~

When half 0 is released, the tracker records the write pointer of each
channel that it wrote (the checkpoint). A cancel in F+3 rewinds each such
channel's write pointer to the checkpoint and, where the read pointer has
passed it, the read pointer too, and drops the half's descriptor entries.
The read pointer has passed the checkpoint when the descriptor entry being
read is the half's own, which the descriptor queue tells by the entry's
place in it, not by its number. So an older flit of the same number whose
slots still wait in the banks keeps them, and they leave before the reissue.
Nothing behind half 0 was released (half 1 failed, so replay mode holds it),
so nothing else is lost. The replay engine reissues the corrected half 0
in its own replay slot (write A in F+4, write B, release and forward in
F+5, first slot at the output in F+6 with ``committed = 1``), then the
corrected half 1 in F+6 and F+7. A rewind returns no credit, because a
slot's credit is only returned once its flit is committed.

The locator's result comes too late in F+3 to steer the write crossbar, so
a released half 0 whose half 1 failed (the cancel is then armed) is loaded
into the write crossbar in F+3 at its checkpoint whatever the locator says.
The cancel only enables the bank writes of that cycle, so without a cancel
the load writes nothing.

Retry, discard and sequence numbers
-----------------------------------

The tracker keeps the expected sequence number ``E``. A half whose CRC
passes (on the live path, or after correction) is compared with ``E``:

* ``seq == E``: released (unless it is half 0 of the awaited flit and was
  already committed before the retry, in which case it is dropped);
* ``seq - E mod 1024`` in 1 to 511 (ahead): flits were lost; the flit is
  treated as uncorrectable;
* otherwise (behind, a duplicate): the half is dropped silently and counted,
  a half 0 also when its flit then turns out uncorrectable or cut short.

``E`` advances when half 1 of flit ``E`` has been decided. An uncorrectable
flit, a flit cut short after its half 0, or one ahead of ``E``, is given the
number ``E`` for its status and raises ``tx_retry_valid`` with
``tx_retry_seq = E`` in F+6 and puts the tracker in discard mode, awaiting
``E``. In discard mode:

* a flit whose halves pass with ``seq == E`` is processed normally, and
  discard mode ends, at the latest when the flit is decided in its F+4;
* a flit whose halves pass with a number behind ``E`` is dropped silently,
  with no status;
* a flit whose halves pass with a number ahead of ``E`` shows that the
  replayed flit ``E`` itself was lost, so it raises the retry for ``E``
  again, like an uncorrectable flit;
* a flit that fails and is corrected is judged by its corrected number, as
  a flit whose halves pass: processed if it is ``E``, dropped if behind, and
  a retry of ``E`` again if ahead;
* every uncorrectable or cut flit raises the retry again, always for ``E``,
  even if one of its halves passed with another number.

So a second uncorrectable error on the replayed flit, or its loss, raises
another retry of the same number instead of stalling the link, and a damaged later flit
can never request a later number. Duplicates from a second replay after
recovery are behind ``E`` and are dropped.

If half 0 of the uncorrectable or cut flit had been released, it was
committed, so the tracker marks the awaited flit's half 0 as committed and
drops half 0 of the replayed flit. The flit's descriptors stay open across
the retry (see Credits).

Receive buffer
--------------

Each channel has its own circular queue of slots in a region of rows:

=========  =======  ====================  ======================
channel    rows     slots (16 banks)      advertised slot credit
=========  =======  ====================  ======================
CXL.io     0-63     1,024                 1,020
CXL.cache  64-127   1,024                 1,020
CXL.mem    128-255  2,048                 2,044
=========  =======  ====================  ======================

Slot ``k`` of a channel's queue lies in bank ``k mod NUM_BANKS`` at row
``base + (k div NUM_BANKS) mod rows``. The pointers are kept as a bank and a
row, so NUM_BANKS need not be a power of two. The region sizes scale with
NUM_BANKS (64 x NUM_BANKS, 64 x NUM_BANKS and 128 x NUM_BANKS slots).

Writes
~~~~~~

A write cycle writes ``n`` (1 to 4) consecutive slots at the channel's
pointer. Slot lane ``j`` goes to bank ``(bank + j) mod NUM_BANKS``, at the
pointer's row, or the next row where the lane wraps past the last bank. A
write never meets another write, because one write cycle carries one
channel. The read scheduler learns each write cycle's banks in the cycle
before it, from the pointers alone. It counts a cycle B as a write whether
or not the half is released, and a reissued half 0 whether or not the
cancel comes, so neither the CRC result nor the locator reaches its grant.
A read lost this way is only late. When NUM_BANKS is a multiple of 4 (12
and 16), slot lane ``j`` goes to a bank of class ``(bank + j) mod 4`` also
across the wrap, so the write register holds the four lanes in class order,
rotated by the pointer's bank ahead of it, and bank ``b`` takes lane
``b mod 4`` with no select of its own. Each lane bit then drives the
NUM_BANKS/4 banks of its class, which stand side by side in the bank row
(see Floorplan). The rotation's class is worked out for the live and the
replay source from their own registers and picked by the replay load, as
the data is; so is the first slot of a half's second run, decoded with each
descriptor into a one-hot register. With 13 to 15 banks the register holds the lanes as they come,
with a one-hot lane select for every bank, and the rotation to the banks
lies between that register and the macros. Either way the register holds a
wrap flag for every bank and both rows, which keeps the pointer arithmetic
out of the 2,048 data bits: 544 flops at 16 banks in place of 2,176.

Reads
~~~~~

Each channel reads from its read pointer, at most 2 slots a cycle for
CXL.io and CXL.cache and 4 for CXL.mem, and at most 4 slots a cycle in all
(the read crossbar's four lanes). A read takes consecutive slots of one flit
from consecutive banks, and only the leading slots whose banks are free. The
channel first in the rotation changes each cycle.

When NUM_BANKS is a multiple of 4 (12 and 16), bank ``b`` is wired to lane
``b mod 4`` only, which we call the bank's class. Each bank read bit then
drives a single gate, and lane ``l`` is an AND-OR over the NUM_BANKS/4 banks
of class ``l``. The four slots of one read fall in four different classes,
and slot ``s`` of a transfer whose first slot is in bank ``b0`` sits in lane
``(b0 + s) mod 4``. A read loses a bank to the write in the same cycle,
and it loses every bank whose class a channel ahead of it in the rotation
asks for, even one that is not granted that bank itself. No two channels
can then share a lane, so the four-lane limit needs no count of its own.
For example, with CXL.io first asking for banks 5 and 6 (classes 1 and 2),
CXL.cache at bank 3 asks for banks 3 and 4 (classes 3 and 0) and is granted
both. Had CXL.cache been at bank 9 (class 1), it would get nothing in that
cycle although bank 9 is free. The class rule therefore loses more reads
than a rule on banks alone.

With 13 to 15 banks a read that wraps past the last bank would put two of
its slots in one class, so every bank reaches every lane. There a read loses
only the banks that a channel ahead asks for, and the lanes are counted
down the rotation.

In both cases a bank's address and enable follow the requests alone, and a
bank that is asked for is read even when no grant takes its word. The lanes
are registered at the end of the SRAM cycle, and each channel's slots are
put back in slot order after that register, in the fill cycle.

=======  =================================================================
cycle    bank read of a transfer
=======  =================================================================
D        read granted; bank address at the pins; a FIFO place reserved
D+1      SRAM data, through the read crossbar into its register at the end
D+2      into the channel's FIFO place at the end
D+3      at the output if it is the FIFO's head
=======  =================================================================

Channel output
~~~~~~~~~~~~~~

Each channel output has a FIFO of four transfers, the head being the output
register. A place is reserved when a read is granted or a transfer is
forwarded, in slot order, and is filled when its data arrives, so
transfers leave in slot order whatever their path. A transfer carries up to
the port's width of consecutive slots of one flit (both halves may share
it), the keep mask (one bit a slot, low bits first), the flit's sequence
number and the committed flag.

When a run is released and its first slot is the next slot to be read on
that channel, with no slot of the channel left unread, the first transfer of
the run is taken from the write crossbar register into a FIFO place in the
cycle after its write (the forward path), so the first slot of a half never
waits on a bank. On CXL.io and CXL.cache a first piece of three or four slots
is wider than the port. The output then keeps a copy of its last one or two
slots and forwards them as the next transfer in the following cycle, if a
place is free, so no bank is read for them. The slots are still written to
their banks. Every other slot is read through the read crossbar.

The copy is what keeps a 6-slot CXL.io run caught up. Read from the banks,
the third and fourth slots of its first piece fall in the two cycles in which
the flit's CXL.cache and CXL.mem runs are written, and at some alignments of
the three write pointers both writes land on those banks. The run then misses
the forward path of the next flit, and bank reads at two slots a cycle cannot
win the lost cycles back.

Throughput
~~~~~~~~~~

A flit arrives every four cycles at most, and a channel can send one
transfer a cycle. A run costs its slots divided by the port width, rounded
up, and a channel's transfers per flit are the sum over the runs that it
gets. The block holds one flit per four cycles when every channel needs at
most three transfers per flit, which leaves a quarter of each port for reads
lost to writes. The rule holds at every NUM_BANKS from 12 to 16.

CXL.mem alone with seven slots in each half also holds one flit per four
cycles, although its runs cost four transfers. Its 14 slots go out as four
transfers of 4, 3, 4 and 3 slots, one a cycle. The first piece of each half
takes the forward path, and the second is read from banks that the next write
cycle does not touch. Other traffic above three
transfers is not covered by the rule. A channel that falls behind is
throttled by its credits, so the link slows down and nothing is lost.

Latency bounds
~~~~~~~~~~~~~~

A half's first slot reaches its channel output at most 8 cycles after the
half's last beat, and the live path gives 4. The bound covers every half
that meets no contention. Contention is an output that is not ready, an
older slot of the same channel not yet taken at the output by cycle L, or a
reissued half ahead in the write crossbar. A half that failed its CRC and
was corrected is held to the same bound. The cancel reaches the outputs 6
cycles after the flit's last beat (bound 7).

Credits
-------

Credits are returned per channel, in slots and in flits, on
``tx_credit_<ch>_slots`` (0 to 7 a cycle) and ``tx_credit_<ch>_flits`` (0 or
1 a cycle). After reset the block advertises its initial credits over the
same ports: the region's slots less four, and 64 flit credits, per channel.
The transmitter starts from zero.

* A slot's credit returns when the slot has been read (from a bank or
  forwarded) and its flit is committed.
* A flit credit returns once per flit and channel, when half 1 of the flit
  has been released, every slot of the flit on that channel has been read,
  and the flit is committed. The descriptor stays open until then, across a
  retry, so a flit whose halves are released far apart still returns one
  credit.

Each channel keeps a queue of 64 flit descriptors (sequence number, slot
count, complete, committed), written at release and read with the slots.
A flit's first piece on a channel opens an entry, and its later pieces
(including a replayed half 1) add their slots to that entry. An entry takes
slots only from its own flit. Once the entry is complete, a piece with the
same number comes from the flit 1,024 numbers later, which is legal once the
old flit is acknowledged, and it opens a new entry. The flit credits bound
the queue, so it never overflows. The four slots of the guard are never
advertised, so the speculative write cycle A can never overwrite an unread
slot. The flit credits also bound the slots in flight: 64 flits of at most
14 slots are 896 slots. That is below CXL.mem's 1,532 to 2,044 slot credits
at every NUM_BANKS and below the 1,020 of CXL.io and CXL.cache at 16 banks,
so only CXL.io and CXL.cache at 12 to 14 banks can fill their regions.

Size
----

The requirements plan about 50,000 cells, and NUM_BANKS moves the size most.
Only NUM_BANKS = 16 gives the 24 macros of the plan (16 banks and 8
shadow-queue register files), so 16 is the value nearest the planned size,
and the planned cell count is the measured one. The synthesis of the RTL of
commit ea53e2f gives 77,327 cells and 34,835 um2, macros included, at
NUM_BANKS = 16. By unit:

=================  ======  ==========
unit               cells   area (um2)
=================  ======  ==========
``credit_return``  15,067  2,250
``write_xbar``     11,921  1,533
``chan_mem``        8,797  1,210
``replay_engine``   6,879  1,090
``chan_io``         5,412  769
``chan_cache``      5,412  769
``fec_syndrome``    4,045  596
``read_sched``      3,761  403
``read_xbar``       3,652  595
``crc_check``       2,888  468
``fec_locator``     2,854  398
``rx_ingress``      2,124  353
``flit_tracker``    1,981  267
``err_counters``    1,682  233
``reg_port``          161  24
=================  ======  ==========

The rest are the macros, the reset synchronizers and the top's glue. The
credit queues (64 descriptors a channel), the write crossbar's 512-bit lane
register and rotation and the channel FIFOs are what the plan's estimate
left short.

Floorplan
---------

The block is an L: a 2:1 rectangle whose lower-right corner (40% of the
width and 50% of the height) belongs to the port's transmit flit layer. The
outline was derived once, at RTL freeze, from the frozen RTL's synthesized
area (commit 50bc634: 82,548 cells, 11,666 um2 of cells and 24,344 um2 of
macros) at 48% starting utilization of the L core with a 2.16 um core
margin:

===============================  ================================
die (bounding box)               439.560 x 219.780 um, 96,607 um2
notch (lower right)              175.824 x 109.890 um
L core                           75,068 um2
starting utilization             48.0%
===============================  ================================

The width is written into ``flow/config.mk`` (``DIE_WIDTH_UM``), so later
changes of area no longer move the outline.

The data flow runs from south to north. The PHY pins (``phy_*``, ``clk``,
``rst_n``) are on the south edge left of the notch, with the shadow queue's
four facing pairs of register files just behind them in beat-bit order. The
16 banks stand upright in facing pairs (one mirrored, so each pair's pins
share a 7.6 um channel at a 43.2 um pitch) in one row under the north edge:
six pairs across the whole left part and two over the notch, next to it.
The row holds them by class (``BANK_ORDER``), one class to a quarter of the
row, from west to east banks 0 4 8 12, 1 5 9 13, 2 6 10 14 and 3 7 11 15
(at 12 banks 0 4 8, 1 5 9, 2 6 10, 3 7 11, so two pairs hold two classes;
13 to 15 banks keep the number order).
A lane of the read crossbar then gathers its four banks from two
neighbouring pairs, and a lane of the write register feeds those four
alone. In bank-number order every lane spanned the whole row, and global
route after placement overflowed by 4,186 under the row's middle; by
class, with the write lanes in class order, by 9 (fourth placement
record). The row's height is kept free of cells from the west edge to the last
pair's east halo: the banks block M1 to M4, so only M6 runs across the row,
and cells placed among the banks drew the read data sideways over them (the
first global route overflowed there). The row's placement rows and taps are
removed there. The row reaches the core's top edge, so the strip north of
it has no rows either: the port buffers of the north-edge pins and any
cell over the row are moved to the row's foot before setup repair and
before legalization. The 86 x 86 um corner east of the last pair keeps its rows, held to
30% cells in global placement: opened fully, it drew the read side's
control 60 to 100 um east of the write crossbar.

Every unit lies south of the row. Each pair is flipped top to bottom
(``BANK_FLIP``), so a bank's clock, address and enable pins are at the
south end of its pin edge, beside the band under the row, and its clock
buffer sits next to the pin. The write pins follow above them and the read
pins take the upper half of the edge, 47 to 84 um up the channel, so read
data comes down the channels into the read crossbar just below the row and
write data goes up from the write crossbar's root. Unflipped, the clock
pins were 84 um from the nearest row, and the bank clock latency spread
from 420 to 598 ps at SS against 440 to 509 ps flipped (third placement
record). Over the
notch, a 21 um strip between the notch and the two pairs above it joins the
front end on every layer, so the notch banks' data needs no route over the
other banks. The first floorplan put three pairs over the notch and the row
just above it, with a 20 um band north of it for the read side. Every wire
between the notch banks and the rest then crossed a bank on M6 or ran
through that band, and the global route overflowed there (see the run
record of the floorplan change).

The channel pins (CXL.io west, CXL.mem in the middle, CXL.cache east) are
on the north edge over the six pairs of the left part (x 4.3 to 261.6 um)
and end at the notch's west edge, and their wires run down over the banks
on M5 and M7. Retry pins are on the notch's
west inner edge and the credit pins on its top edge. The register port's
pins and, below them, the scan pins are on the west edge under the bank row.

Signals use M2 to M7. The power grid has rails on M1 and M2, straps on M5
to M7 at 10.8 um for each rail, and M8 and M9 as dense as their spacing
rule allows, because no signal uses them. Every layer stays inside the L:
pdngen runs with obstructions on M8 and M9 over the notch, and the
floorplan's obstructions cover M1 to M7 there. Only the rail on the notch's
top edge and the vias on it reach into the notch, by at most 25 nm, as the
cells of that row do. The chip's bump map is not known to this block, so
the plan assumes a bump of each rail every 43.2 um in both directions (VDD
from 14.96 um, VSS 2 um below and left of it), at the crossing of that
rail's M9 and M8 straps, and none over the notch: 38 for each rail
(``make bumps`` writes them into ``signoff/bumps.toml``).

The grid is sized for 196.4 mW at 0.7 V (280 mA). The macros draw most of
it, their Liberty power plus 3.0 mW a bank and 1.2 mW a shadow-queue
macro: 6.0 mW a bank and 6.7 mW a shadow-queue macro, which is 41 uA/um2
over its 8.36 x 28 um. The cells draw 47 mW. So the shadow-queue macros
get their own M5 to M7 straps at 2.7 um. The table gives each layer's worst
segment, fed at both ends and loaded evenly (drop I R / 8), with M8 and M9
taken as one sheet around a bump. Sheet resistances come from the kit's
RC table at minimum width, and M8 and M9 from the flow's values (0.336 and
0.356 ohm/sq). Vias are 17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2
on V6 and V7 and 6.3 on V8. Track shares count each rail's strap, a wide
spacing on each side and a minimum wire.

=================  ======  =======  ======  =======  ======  ======
layer              width   pitch    tracks  current  R       drop
                   (um)    (um)             (mA)     (ohm)   (mV)
=================  ======  =======  ======  =======  ======  ======
M1/M2 rails        0.018   0.54             0.036    301     1.3
V2 to V4                                    0.036    20.2    0.7
M5                 0.12    10.8     5.3%    0.71     41.7    3.7
V5                                          0.71     5.9     4.2
M6                 0.288   10.8     8.6%    0.71     14.2    1.3
V6                                          0.71     2.05    1.5
M7                 0.288   10.8     8.6%    0.07     1.5     0.0
M5 over a shadow   0.216   2.7      28%     0.30     5.8     0.2
M6 over a shadow   0.288   2.7      34%     0.30     3.6     0.1
M7 over a shadow   0.288   2.7      34%     0.12     1.5     0.0
M8/M9 to a bump    0.48    1.08             21.9     0.78    11.2
=================  ======  =======  ======  =======  ======  ======

The bank grid adds 0.12 um M5 straps at 5.4 um over the banks (10.7% of
the M5 tracks there). Summed over the layers the table gives 24 mV, over
the 3% (21 mV) limit, because it adds worst cases from different places and
takes the bump as a point on one strap. The static analysis of the placed
design with its own grid (``make ir``, the workload's power per instance)
gives 17.2 mV (2.46%) on VDD and 17.4 mV (2.49%) on VSS, both at
(183, 131) um just under the bank row, and a mean of 7.1 mV.

Clocks, resets and test
-----------------------

===================  ============  =============  ====================================
clock                functional    scan shift     domain
===================  ============  =============  ====================================
``clk``              1.0 GHz       100 MHz        everything but the register port
``reg_clk`` 250 MHz                100 MHz        register port handshake, ``reg_irq``
===================  ============  =============  ====================================

The clocks are asynchronous. ``rst_n`` and ``reg_rst_n`` are active low,
asynchronous to their clocks and synchronized inside by ``reset_sync``; the
logic behind them uses synchronous reset, because ASAP7's scan flops have no
asynchronous reset. The minimum lengths and what each domain sees of the
other's reset are in the interface document.

Every flop is a scan flop, stitched by the flow into 16 chains (``scan_in``,
``scan_out``, ``scan_en``), each within one clock domain. Register groups
with an enable sit behind the ``clock_gate`` wrapper, whose test enable is
``scan_en``. A gate's own clock comes ahead of its flops by the tree under
it, and its enable loses that much of the cycle. So the channel FIFO places,
whose enables come late from the ready inputs and the scheduler, have one
gate for every 32 bits: behind a gate for the whole place the gate's clock
came about 210 ps ahead of its 256 flops. The head place's gates open on
ready through an OR of their own beside each gate
(``chan_out_gate_enable``), so that ready reaches them on one strong net
rather than behind a shared gate. In the RTL the scan outputs are
tied low.

Memories
--------

=================  ===================  =========  ===============  ==========================
kit macro          use                  count      size (um)        model
=================  ===================  =========  ===============  ==========================
fakeram_256x128    receive buffer bank  NUM_BANKS  16.72 x 84.0     the project's own
fakeregfile_64x64  shadow queue         8          8.36 x 28.0      the project's own
=================  ===================  =========  ===============  ==========================

Both have typical Liberty only (218 ps clock to output, 50 ps setup and
hold). Timing applies a 10% derate to them, and every figure that rests on
these views is an estimate. The receive-buffer bank reads in the cycle after
the address is at its pins and writes the whole word (the project's model
replaces each word on a write). The shadow-queue macro has a write port and
a read port on separate clocks, both tied to ``clk``; a read of the row
written at the same edge returns the old word, which the replay engine never
does.

Unit boundaries
---------------

The units talk over the signals below. Widths are in bits; ``NB`` is
NUM_BANKS. A pointer is ``{row[7:0], bank[3:0]}`` and names one slot. The
shared types and constants are in ``flitrx_pkg``.

Front end to tracker and write crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ======================  ======  ===============================================
signal                          width                   cycle   meaning
==============================  ======================  ======  ===============================================
``live_half_valid``             1                       L+1     both beats of a half are in the input registers
``live_half_index``             1                       L+1     0 or 1
``live_flit_slot``              4                       L+1     the flit's shadow-queue index
``live_beat_even``, ``_odd``    512                     L+1     beats ``2h`` and ``2h+1``
``live_crc_ok``                 1                       L+2     remainder zero (stage 2, not registered)
``live_seq``, ``live_desc``     10, 16                  L+2     from the control slot (bytes 0-3)
``replay_half_valid``           1                       L+5     the same half, four cycles later
``replay_half_index``,          1, 4                    L+5
``replay_flit_slot``
``replay_beat_even``, ``_odd``  512                     L+5     corrected beats
``replay_seq``,                 ``replay_desc`` 10, 16  L+5     from the corrected control slot
``fec_valid``                   1                       F+3     the flit's locator result (registered)
``fec_flit_slot``               4                       F+3
``fec_error``                   1                       F+3     some code located an error
``fec_uncorrectable``           1                       F+3
``fec_touches_half``            2                       F+3     a correction lies in half 0 / half 1
``fec_recheck_ok``              2                       F+4     corrected half 0 / half 1 pass their CRC
``flit_start_slot``,            ``_valid`` 4, 1         F-2     a new flit's index (for the tracker's table)
``framing_error``               1                       any     event for the counters
==============================  ======================  ======  ===============================================

Tracker and write crossbar to the read side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write crossbar registers drive the banks' write pins directly
(``bank_we[NB]``, ``bank_waddr[NB][8]``, ``bank_wdata[NB][128]``), and
``bank_we_next[NB]`` gives next cycle's write banks so that the read
scheduler can avoid them. One cycle after each released write cycle the
written piece is announced:

=============================  =======================  ====================================================
signal                         width                    meaning
=============================  =======================  ====================================================
``piece_valid``                1                        a released piece of 1 to 4 slots, written last cycle
``piece_channel``              2                        1 io, 2 cache, 3 mem
``piece_count``                3                        1 to 4
``piece_ptr``                  12                       pointer of its first slot
``piece_seq``                  10                       flit sequence number
``piece_seq_next``             10                       ``piece_seq`` of the next cycle
``piece_tag``                  4                        flit slot of the arrival that released the half
``piece_status_match``         1                        ``piece_tag`` equals ``status_tag``
``piece_committed``            1                        the flit's status has already been decided
                                                        (a reissued half, or a late replayed half)
``piece_run_start``            1                        first piece of a run
``piece_slots``                4x128                    the piece's slots in slot order, for the forward
                                                        path
``flit_done``,                 ``flit_done_seq`` 1, 10  half 1 of the flit is released or dropped: every
                                                        open descriptor of that number is complete
``rewind_valid``               1                        F+4 of a cancel
``rewind_seq``                 10
``rewind_mask``                3                        channels that half 0 wrote (io, cache, mem)
``rewind_ptr``                 3x12                     each channel's checkpoint
``status_valid``               1                        F+5
``status_seq``,                ``status_cancel`` 10, 1
``status_tag``                 4                        flit slot of the arrival that the status decides
``status_next_tag``            4                        ``status_tag`` of the next cycle
=============================  =======================  ====================================================

The read side registers ``status_*`` into the channel outputs at the end of
F+5, and commits or withdraws at the same edge the queued uncommitted
transfers whose tag is the status's. It applies a rewind at the
end of F+4, to the descriptor entry at the tail of each channel in
``rewind_mask`` and, where the read position stands in that entry, to the
read pointer.

A status, a rewind and the read position meet in one cycle in the
descriptor queue, so its compares are made a cycle ahead and kept in
registers: the tag of the tail and of the entry before it against
``status_next_tag``, the tail's number against ``piece_seq_next``, and the
read position's place against next cycle's tail. ``piece_status_match``
comes the same way from the write crossbar, which the tracker gives each
release's match with ``status_next_tag``. The head of each channel's queue
is also kept one-hot, for the select of its committed flag, and the
occupancy's sums are made from its register before the retire picks one.

Events to the counters
~~~~~~~~~~~~~~~~~~~~~~

One-cycle pulses in the ``clk`` domain: ``event_crc_fail``,
``event_corrected``, ``event_uncorrectable``, ``event_retry``,
``event_cancel``, ``event_seq_drop`` and ``event_protocol``, with
``expected_seq`` and ``discard_mode`` as levels.
