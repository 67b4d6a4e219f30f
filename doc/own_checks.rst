Own checks of the final layout
==============================

Sign-off does not trace scan chains, simulate in four states, measure the
Vt share or the utilization of the L core, or hold the clock trees to our own
insertion and slew limits. We check these ourselves with six short scripts
under ``scripts/``, each run by a make target on the final database and its
netlist. Every target has a twin ending in ``-bad`` that builds a broken copy
of its input at run time and must see the check fail on it. A check that
cannot run (a missing database, log or report line, a crash) fails.

``make own-checks`` runs sign-off and then all six checks, and fails if any
of them fails. ``RUN_SIGNOFF=0`` keeps the last sign-off run. ``make
own-checks-bad`` runs the six twins.

=========================  =================  ==========================================  ====================================
target                     key                passes when                                 broken copy
=========================  =================  ==========================================  ====================================
``scan-shift``             scan_shift         every chain returns the pattern after       two scan inputs of chain 7 swapped
                                              exactly its length
``four-state-reset``       four_state_reset   no control output is X or Z after the       the flop behind ``io_valid`` with
                                              minimum resets                              its D on its own QN
``check-floorplan-final``  l_utilization,     cells and macros fill at most 62% of the    eight more banks, every second cell
                           slvt_share         L core, at most 25% of the cells are SLVT   swapped to SLVT
``clock-tree``             clock_tree         skew at most 100 ps and insertion at most   a hold buffer in place of the
                                              400 ps, per clock, at SS, TT and FF         busiest leaf buffer, and ten hold
                                                                                          buffers in front of one register
``clock-slew``             clock_slew         every clock-tree pin within the SDC's       the same copy, with a clock-path
                                              clock-path limit, at each corner and mode   limit added to a copy of the SDC
``final-latency``          final_latency      slot latency at most 8 and cancel latency   one figure raised to 9, then one
                                              at most 7 in every gate-level run           figure and one log removed
=========================  =================  ==========================================  ====================================

The database is ``build/flitrx/final.odb`` unless ``FINAL_DB`` names another.
The targets never rebuild it. They follow a content stamp of it instead, so
the netlist and the simulations are rebuilt only when the database changes.

Final netlist and cell models
-----------------------------

``scripts/final_netlist.tcl`` writes the netlist of the database without
fill, tap and decap cells. The cell models are generated at run time from
the kit's SS Liberty by Yosys (``read_liberty`` without ``-lib``, then
``write_verilog``). The Liberty gives no function for the clock gate
``ICGx1_ASAP7_75t_R``, so Yosys leaves it out and we use our own model of it
(a latch open while the clock is low, ANDed with the clock). A cell type with
no model stops the build, so nothing in the netlist is simulated as a black
box. The SRAMs use the project's models from ``tb/macros/``.

Scan shift
----------

The flow writes the chain order to ``build/flitrx/scan_chains.txt``. The
testbench reads the length of each chain from it, holds ``scan_en`` high and
both resets inactive, runs ``clk`` and ``reg_clk`` at 100 MHz and shifts 428
bits into each chain: 300 bits of a 16-bit LFSR (seeded per chain), 64
zeros and 64 ones. Every ``SDFH`` stage inverts, so a bit driven in cycle
``n`` must be at ``scan_out`` in cycle ``n + L``, inverted when the length
``L`` is odd. A chain fails on any bit that is wrong, which also catches a
chain that is shorter or longer than the file says. The bench runs in
Verilator, whose C++ we compile at ``-O0``. That halves the build of a
100,000-cell netlist (about 4.5 minutes) and the shift takes a second.

Four-state reset
----------------

This one runs in Icarus, four-state, on the final netlist with the same cell
models, because a lost reset or an X that leaks through gates shows only
there. In RTL an ``if`` on an X takes its else branch and hides it. Every
input is held at a known value (``phy_valid`` low, the three ``ready``
inputs high, ``scan_en`` low). Both resets start low at time zero and rise
after their minimum lengths from the Agrimony-FlitRx interface, section
Resets: 16 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles for
``reg_rst_n``. From then on, for 400 ``clk`` cycles, each output below is
sampled before every rising edge of its clock and must be 0 or 1.

============================================  ===========  =====================================
outputs                                       clock        judged
============================================  ===========  =====================================
``io_valid``, ``cache_valid``, ``mem_valid``  ``clk``      every cycle
``*_status_valid``, ``tx_retry_valid``        ``clk``      every cycle
``tx_credit_*_slots``, ``tx_credit_*_flits``  ``clk``      every cycle
``reg_ack``, ``reg_irq``                      ``reg_clk``  every cycle
``*_keep``, ``*_seq``, ``*_committed``        ``clk``      while the channel's ``valid`` is high
``*_status_seq``, ``*_status_cancel``         ``clk``      while ``status_valid`` is high
``tx_retry_seq``                              ``clk``      while ``tx_retry_valid`` is high
``reg_rdata``                                 ``reg_clk``  while ``reg_ack`` is high
============================================  ===========  =====================================

The block has no ready output. One read of ``ID`` is made after the reset so
that ``reg_ack`` and ``reg_rdata`` are seen high, and the run fails if it is
never acknowledged. The channel data (``*_data``) is not judged, and neither
is ``scan_out``.

Utilization and SLVT share
--------------------------

``scripts/check_floorplan.tcl`` with ``CHECK_STAGE=final`` judges the final
database with every item of the placed-design check (halos included), and
replaces the start utilization by ``l_utilization``, which is the area of
the standard cells and macros (no taps, fill or decaps) over the L core. Its
ceiling is the global placement density of the flow settings (62%), since
the core as a whole cannot hold more than the placer may pack anywhere.
``slvt_share`` counts the same cells. ``make check-floorplan`` and
``check-floorplan-bad`` in CI are unchanged.

Clock insertion delay and skew
------------------------------

``scripts/clock_tree.tcl`` loads one corner per OpenROAD session, the
functional constraints and propagated clocks. It follows each clock from its
port through every cell with a combinational arc from the clock pin
(buffers, inverters, clock gates). A sink is a Liberty clock pin with no such
arc, which gives the register clock pins and the SRAM clock pins (``clk``,
``wclk``, ``rclk``). The insertion delay is the arrival of the rising edge
at each sink, and the skew is the spread of the insertion delays over the
clock's sinks. The SDC's derates are removed first, so these are the
tree's own delays. The limits are make variables, ``CLOCK_SKEW_PS`` (100)
and ``CLOCK_INSERTION_PS`` (400).

Parasitics come from our own extraction of the routed database with the
kit's ``rcx_patterns.rules`` (``PARASITICS=extract``, the default), made once
per database because the kit has one rule set for every corner, or from
sign-off's SPEF of the corner (``PARASITICS=spef``). The extraction refuses
a database without wires, on which the extractor crashes. ``PARASITICS=placement``
uses placement estimates, for trials on a database that is not routed, and
every result line then says so.

Clock slew
----------

``scripts/clock_slew.tcl`` loads the same sessions for each corner and mode
(``func`` and ``shift``) and reads the rise and fall slew at every pin of
each tree, the port and the sinks included. The limit is the SDC's
``set_max_transition -clock_path`` as the timer holds it. We write the
constraints back out with ``write_sdc`` and read the limit from there, so a
limit set without ``-clock_path`` on a clock also counts, as it does for the
timer. A clock without such a limit fails.

Latencies on the final netlist
------------------------------

Sign-off's gate-level check runs every bench run on the final netlist from
four starts (three random and all ones) and keeps each log as
``gatesim/final/run.RUN.START.log`` in its run folder. ``scripts/final_latency.py``
reads the ``FIGURE slot_latency`` and ``FIGURE cancel_latency`` lines of the
48 logs. A missing log fails, and so does a missing figure. Every run prints
``slot_latency``, and a final-netlist run must print each figure that the
same run prints on the synthesis netlist. The largest values are printed
with their runs.

Results
-------

No final database exists yet, so every check was tried on the placed
database (``3_place.odb``) and the clock checks on a trial tree built on a
copy of it with ``clock_tree_synthesis`` and placement estimates. These runs
show that the scripts work and fail where they should. They do not sign
anything off. The first database of the clock-tree stage, with placement
estimates, gives ``clk`` a skew of 186, 153 and 136 ps and insertion delays
up to 610, 473 and 396 ps at SS, TT and FF, ``reg_clk`` at most 9 ps of
skew, and a worst clock slew of 233 ps at TT. Its broken copy fails both
clock checks as the trial tree's does. Both simulations also pass on the
netlist of the trial tree (118,723 instances with the clock buffers), where
the clock reaches the flops through buffers and clock gates in zero delay.
The extraction path of the clock checks was tried on the gcd example of the
installed flow, routed as it comes: 35 registers, skew 1.9 ps and insertion
53 to 55 ps at TT, and 217 ps of skew with the detour register longest on
its broken copy, whose weak buffer's loads reached 108 ps against an added
100 ps limit.

=========================  ====================================================  ==========================================  ========
target                     on the trial input                                    on its broken copy                          time
=========================  ====================================================  ==========================================  ========
``scan-shift``             PASS, 16 of 16 chains (15 of 1,067 to 1,073 flops,    FAIL chain 7 only, 211 of 428 bits wrong    5 min
                           one of 66), 1,505 shift cycles
``four-state-reset``       PASS, 5,405 samples, none X or Z, 5 with ``reg_ack``  FAIL ``io_valid`` unknown in all 400        1 min
                                                                                 cycles
``check-floorplan-final``  PASS, 52.8% of 76,195 um2, 67 of 101,343 cells SLVT   FAIL l_utilization 67.5%, slvt_share 50.0%  1 min
``clock-tree``             FAIL ``clk``: skew 212, 153, 121 ps and insertion up  FAIL with the detour register longest       2 min
                           to 723, 537, 432 ps at SS, TT, FF. ``reg_clk`` PASS   (600 ps at TT, skew 216 ps)
``clock-slew``             FAIL: neither SDC sets a clock-path limit (worst 299  FAIL with a 100 ps limit added, the weak    4 min
                           ps at an SRAM clock pin at TT)                        buffer's loads at 145 ps
``final-latency``          FAIL: no final-netlist logs. On the synthesis         FAIL on 9 over 8, a missing figure and a    1 s
                           netlist: slot 8, cancel 6 over 48 runs                missing log
=========================  ====================================================  ==========================================  ========

What is not checked
-------------------

- The scan test checks shift only, not capture, and the chains must match
  the chain file. A chain reordered by a later stage would fail it.
- The reset test holds the inputs idle, so the valids and statuses stay low
  and the data behind them is judged only through ``reg_rdata``. Icarus's
  X-pessimism on multiplexers can report an X that the silicon would not
  show.
- The skew is a spread of insertion delays, not the launch-to-capture skew of
  timed paths, and it mixes all sinks of a clock, gated or not.
- On the trial tree the weakened buffer alone (145 ps at TT) was neither the
  worst slew nor the longest delay, so the broken copy adds the detour, and
  the slew twin looks for the weak buffer's loads among the pins over the
  added limit rather than at the top of the list.
- The slew check overlaps sign-off's electrical check wherever the SDC sets a
  clock-path limit. It adds the demand that the limit exists, and every
  corner of both modes.
- The skew and insertion limits are the defaults of the make variables. The
  specification gives no clock-tree limits yet.
