Function sign-off of the first full RTL
=======================================

Run: ``signoff run signoff/flitrx.toml --only lock,design,bench,coverage,mutants -j 8``
on commit ea5b2b6 (tracker with the retry for a lost replayed flit, replay
engine correcting only failed flits). Verdict SIGNOFF PARTIAL: the five
checks run all passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 390 s
   figures: bench_slot_latency=4 bench_cancel_latency=6 bench_cycles_per_flit=4

=========================  ========  ==========
figure                     value     bound
=========================  ========  ==========
bench_cycles_per_flit      4.00      4.0
bench_max_slot_latency     8         8
bench_max_cancel_latency   6         7
lines covered              98.9%     90%
branches covered           98.3%     90%
mutants caught (all)       26 of 30  26 of 30
mutants caught (control)   17 of 20  14 of 20
RTL simulation             3.2 s     40 s
=========================  ========  ==========

The largest slot latency, 8, comes from halves in replay mode behind a
corrected half (``test=crc_errors``, ``test=replay_rate``) and from the
directed bank-conflict alignment. The workload run alone gives 4.

Survivors, each still to be answered with a better test:

* ``flit_tracker.sv``: ``live2_valid && live2_index`` stuck at 1 in the
  update of ``table_live_ok1``; half 1 overwrites the entry anyway, so no
  port shows it in these runs.
* ``shadow_ram.sv``: the write clock of one shadow macro inverted. It changes
  only timing in a zero-delay simulation.
* ``credit_return.sv`` (three survivors): the commit of a partly read tail
  descriptor and the previous-entry flag. They move when credits return but
  lose none, and the specification gives no return latency to check.
* ``credit_return.sv``: bit 1 of the constant 7 in the initial
  advertisement's rate, which has no effect at 16 banks.
* ``reg_port.sv``: ``acknowledge_seen`` inverted, which lowers ``reg_ack``
  earlier and is still a legal four-phase handshake.

Before this run the tracker's rule for a lost replayed flit was changed
after the message model found that the link stalled (see the protocol
models document); the bench's transmitter model was changed at the same
time to keep a scheduled replay's start on a repeated request, without
which the repeated requests postponed the replay for good
(``test=seq_wrap`` failed with "the cancel of the reused number was not
seen").

At NUM_BANKS = 12 (``make bench-banks12``, same commit), 11 of the 12 runs
pass. ``test=full_region`` fails: 55 of 75 flits are processed while CXL.io
is full, so the sender is not stopped by the CXL.io credits where the run
expects it. This is listed in signoff/pending.

New bench cases for the survivors
---------------------------------

Run: ``signoff run signoff/flitrx.toml --only lock,design,bench,coverage,mutants -j 2``
on e91c87e, the bench with two new checks and the frozen RTL. Bench 16 of
16 items and coverage 3 of 3 passed, and the mutants check caught 26 of 30
(all) and 20 of 20 (control, one more mutant proved equivalent).

* ``test=retry`` now sends flits whose only uncorrectable code has its two
  errors on its own check bytes, beside a correctable byte of another code.
  Both CRC rechecks pass, so only the locator's uncorrectable flag can give
  the retry. It catches ``fec_uncorrectable`` stuck at 0.
* Every run checks that ``reg_ack`` falls at least three ``reg_clk`` cycles
  after ``reg_req`` falls, except for an access that met a core reset. It
  catches ``acknowledge_seen`` inverted (the fall came after two cycles).

Still surviving: the two credit_return mutants (line 237, the partial
entry's clear, which only changes how slots are packed into transfers, and
line 391, a bit of the constant 7 that no count passes through at 16 banks),
the tracker's ``table_live_ok1`` write condition and the shadow macro's
inverted write clock. The specification has no packing rule or return
latency that the first two break. The scoreboard also skips the committed
flag of a transfer that mixes committed and uncommitted slots of one flit,
which is a blind spot.

Re-pipelined read side
----------------------

Run: ``signoff run signoff/flitrx.toml --only lock,design,bench,coverage,mutants -j 2``,
first on 2e5f917 (the re-pipelined chan_out, credit_return and read_sched
restored, bench unchanged), then on f59950b (with the held-half cases
below). Lock, design, bench (16 of 16 items) and coverage passed both
times. The mutants check failed both times.

=========================  ===========  ===========  ==========
figure                     2e5f917      f59950b      bound
=========================  ===========  ===========  ==========
bench_cycles_per_flit      4.00         4.00         4.0
bench_max_slot_latency     8            8            8
bench_max_cancel_latency   6            6            7
lines covered              99.2%        99.6%        90%
branches covered           98.6%        99.1%        90%
mutants caught (all)       25 of 30     25 of 30     26 of 30
mutants caught (control)   17 of 20     17 of 20     14 of 20
RTL simulation             2.1 s        3.0 s        40 s
=========================  ===========  ===========  ==========

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1012 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Four of the five lines still not covered are in credit_return: the commit
of the previous entry (lines 169, 170 and 460) and the double decrement of
the occupancy (line 190). A flit's first piece is released no earlier than
the status of the flit before it, so in these runs the status always finds
its entry at the tail. The fifth is the ``else if (!phy_valid)`` branch of
rx_ingress (line 65).

The retry run now ends with eighteen directed cases, six per channel. Each
one stalls the output behind two flits of that channel, sends a flit whose
half 1 is uncorrectable, and releases the output 0 to 5 cycles after the
replay starts. With offsets 0 to 2 the read position reaches the retried
flit's entry in the cycle of the append or while its replayed slots are held
back. The cases catch a hand-made mutant of credit_return that drops the
held-back slots on CXL.mem in every branch (4 slots never delivered). They
do not catch the sign-off's mutant of that line, which is a single unrolled
instance.

The survivors, none of which changes an output that the specification rules
on in these runs:

* ``flit_tracker.sv:477``, ``table_live_ok1`` written every cycle. A slot's
  entry is read only in F+3, and half 1's own write in F+2 always follows
  the extra writes to that slot, while the later ones land after the read.
* ``shadow_ram.sv:16``, one shadow macro's write clock inverted. Writes land
  half a cycle early with the same row and data, and no row is read in the
  cycle it is written (a probe over ``test=retry`` found none), so a
  zero-delay simulation shows no difference.
* ``credit_return.sv:244``, ``part_valid`` cleared a cycle after it is set.
  The held-back slots are pending for two cycles (append in X, the replayed
  flit's commit in X+2), and in X+2 the commit already makes the whole entry
  committed, so only the packing of slots into transfers after the commit
  changes. The specification has no packing rule.
* ``credit_return.sv:494``, bit 1 of the 7 in the CXL.mem advertisement.
  2,044 is 292 times 7, so the count never passes through 6 at 16 banks.
* ``credit_return.sv:374``, the partial append at the read position keeps
  the committed flag. The appended slots are always half 1 of a replayed
  flit, whose bank reads reach the output in F+7 or later, after the commit
  in F+6, and that flit's status is always a commit.
* ``credit_return.sv:371``, ``tail == index`` stuck at 1 in the next entry's
  flag (CXL.mem). It differs only when the read moves onto an uncommitted
  entry other than the tail, and only the tail entry is ever uncommitted.
* ``chan_out.sv:81``, ``~flit_status_cancel`` stuck at 1 in ``alloc_commit``
  (CXL.cache). It differs only for an allocation that meets its cancel, which
  is not taken, so the flag reaches ``cache_committed`` only while
  ``cache_valid`` is low.
* ``credit_return.sv:301``, ``hold != 4'd0`` stuck at 1 for a committed
  piece with four slots granted (CXL.mem). When an entry's last four slots
  are granted in a cycle with a committed piece, the read moves onto the
  next entry one cycle later. The halves it delays are already contended, so
  no latency bound applies.

So the re-pipelined read side stays below the 26 of 30 that the mutants
check asks for, and the bench alone cannot raise it.

``test=seq_merge`` (outside the sign-off list) fails on both read sides.
Flit 60 with 14 CXL.io slots waits on a stalled CXL.io while 1,023 flits
without io pass, and then flit 1,084, which has the same sequence number,
brings 6 io slots. Its slots are appended to the old flit's descriptor
entry, so one flit credit comes back for the two flits:

.. code-block:: text

   ERROR cycle 24470: io: credits back 1040 slots 65 flits, expected 1040 and 66

As we read credit_return, this merge is the only traffic that could make
the survivors at lines 244 and 374 show. It was not tried with them, because
the run fails without any mutant.

Same-number merge on the re-pipelined read side
-----------------------------------------------

credit_return now opens a new descriptor entry when the tail entry is
complete, as on the first read side. An entry becomes complete with
``flit_done``, which never comes before the flit's last piece, so nothing
of its own flit can be appended after that. The decision uses the
registered ``tail_complete`` as one more input of the OR in front of the
entry write. The merge case now runs at the end of ``test=seq_wrap``, so the
bench keeps twelve runs, and it checks that the old flit's slots still head
the stalled io queue when the new flit has been sent. With the credit_return
of e51f0c3 in a scratch copy, the seq_wrap run fails:

.. code-block:: text

   ERROR cycle 29018: io: credits back 1058 slots 78 flits, expected 1058 and 79

Run: ``nice -n 19 signoff run signoff/flitrx.toml --only lock,design,bench,coverage,mutants -j 2``
on c9ce8e5. Verdict SIGNOFF PARTIAL, and the five checks run all passed.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 311 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  mutants      2 of 2 items passed, 980 s
   figures: bench_slot_latency=4 bench_cancel_latency=6 bench_cycles_per_flit=4

=========================  ================  ==========  ==========
figure                     f59950b           c9ce8e5     bound
=========================  ================  ==========  ==========
test=seq_merge             fails (65 of 66)  passes
bench_cycles_per_flit      4.00              4.00        4.0
bench_max_slot_latency     8                 8           8
bench_max_cancel_latency   6                 6           7
lines covered              99.6%             99.8%       90%
branches covered           99.1%             99.3%       90%
mutants caught (all)       25 of 30          26 of 30    26 of 30
mutants caught (control)   17 of 20          17 of 20    14 of 20
RTL simulation             3.0 s             3.2 s       40 s
=========================  ================  ==========  ==========

The mutant that is now caught is the one at the partial branch of
``committed_at_read`` (``credit_return.sv:376``, CXL.io), caught by the
seq_wrap run. It survived the run on f59950b, whose seq_wrap run had no
merge case, but the RTL changed between the two runs as well, so which of
the two catches it was not isolated. A hand-made change of that line in a
scratch copy, the partial branch keeping the current flag on CXL.io,
survives ``test=seq_merge`` (seeds 5 and 13), ``test=seq_wrap`` (seed 5) and
the retry, crc_errors and replay_rate runs, so the sign-off's mutant is a
different change of the same line, and that reading of it stays uncaught.

The survivors of the whole draw are ``flit_tracker.sv:477``,
``shadow_ram.sv:16``, the partial entry's clear (``credit_return.sv:246``,
CXL.cache) and bit 1 of the constant 7 in the CXL.mem advertisement
(``credit_return.sv:496``), the same as on the first read side. Those of
the control draw are ``credit_return.sv:373`` (``tail == index`` stuck at
1 in ``committed_at_next``, CXL.mem), ``chan_out.sv:81``
(``~flit_status_cancel`` stuck at 1 in ``alloc_commit``, CXL.cache) and
``credit_return.sv:303`` (``hold != 4'd0`` stuck at 1, CXL.mem). No new
test was written for them on this branch.
