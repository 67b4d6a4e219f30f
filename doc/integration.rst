Agrimony-FlitRx integration notes
=================================

Agrimony-FlitRx is one flat block in the shape of an L: a 2:1 rectangle
whose lower-right corner, the notch, is left to the port's transmit flit
layer. The PHY beats come in on the south edge, the three channel outputs
leave on the north edge, and the transmit flit layer meets us on the two
inner edges of the notch, where our retry pins face its west side and our
credit pins its top. The register port and the scan pins are on the west
edge. These notes are for whoever places the block, joins it to its
neighbours and times it at the top.

Every figure below that depends on the layout is a generated include,
remade by ``make views`` from the final database, so it always describes
the layout that the views were made from. The regenerated files under
``doc/integration/`` are committed whenever the final layout changes.

Outline and notch
-----------------

.. include:: integration/outline.rst

The notch is 40% of the die's width and 50% of its height, measured from
the lower-right corner, and it belongs to the transmit flit layer on every
layer. The floorplan gives it no rows, no cells and no signal wires. A
placement blockage covers it, and routing obstructions on M1 to M7 stop
0.1 um short of its top edge.

The abstract LEF describes the L as follows:

* ``SIZE`` is the bounding box, because LEF has no other outline.
* Every layer that the block occupies (the Vt implants and M1 to M9) has an
  obstruction of two rectangles, one over the left part of the die and one
  over the part above the notch. Nothing of ours is drawn in the notch.
* The pins are the DEF's pins, with their layers and shapes unchanged.

We tried the two other ways that LEF 5.8 has to describe a non-rectangular
macro. An ``OVERLAP`` layer cannot be used here, since the ASAP7 technology
LEF does not define one. OpenROAD then reports ``ODB-0176`` (undefined layer)
and drops the macro's whole ``OBS`` block, every metal included, so an
abstract with it would look empty to the router. KLayout reads it. A
``POLYGON`` obstruction in the shape of the L is read correctly by both
tools (OpenROAD splits it into two rectangles), so it would serve as well.
We write the two rectangles because every LEF reader takes them.

Note that a placer sees only ``SIZE``, so at the top the transmit flit
layer's block overlaps ours in the bounding box. Both blocks must be placed
as fixed macros, and the top's overlap check must accept that one pair.

Because the notch is only free when the layout keeps it so, the LEF check
also scans the routed database for supply shapes and instances with area
in the notch. Its findings on the final layout are listed below, and the
check fails while the list is not empty.

.. include:: integration/notch.rst

Two faults of the floorplan can show up there, and both did on the first
routed layout that the views were made from. The core grid's M8 and M9
straps run across the whole die, notch included, so the abstract's M9 supply pins
cross the notch too. And the VDD rail of the first row above the notch lies
centred on the notch's top edge, so the rail and its vias reach a few
nanometres into the notch. The M8 straps are no pins, so the abstract does
not show them at all, which is the more dangerous half: a neighbour routing
M8 in the notch would short to our grid. The grid has to stop at the notch
(and the rail stay above its edge) before the abstract is true.

Pins
----

Pins are placed in the order of their bus bits along each edge, bit 0 at
the west end of a horizontal edge and at the south end of a vertical one.
The neighbouring blocks should keep the same order on their facing edges,
so that every bus runs straight across the boundary without crossing.

On the south edge the PHY beat runs from ``phy_valid`` and ``phy_start`` at
the west end through ``phy_data[0]`` to ``phy_data[511]``, with ``rst_n`` and
``clk`` between bits 255 and 256. The shadow queue stands just behind these
pins in the same bit order, so a PHY that mirrors the order gives every bit
its shortest path. On the notch's west side the retry pins run from
``tx_retry_seq[0]`` at the south end to ``tx_retry_valid``. On the notch's
top edge the credit pins run west to east, CXL.cache, then CXL.io, then
CXL.mem, each channel's flit credit ahead of its slot credits.

Pins on the south, north and notch-top edges are on M5 (vertical), and
pins on the west and notch-west edges on M4 (horizontal). Every pin is
0.024 um wide and 0.192 um deep, on the track grid of its layer.

.. include:: integration/pins.rst

Clocks
------

===================  ============  =============  ====================================
clock                functional    scan shift     domain
===================  ============  =============  ====================================
``clk``              1.0 GHz       100 MHz        everything but the register port
``reg_clk``          250 MHz       100 MHz        register port handshake, ``reg_irq``
===================  ============  =============  ====================================

The two clocks are asynchronous in both modes. Each port budget in our
constraints counts from the mean arrival of its clock at the block's
registers, not from the clock pin, so the top has to know how late the
clock reaches the registers behind each port. The first table below gives
that latency, from the clock port to the registers that the data ports
reach or are driven from, at the slow and fast corners in each mode. The
second gives the clock tree paths that the timing abstract carries, which
are what a top-level timer reads from the Liberty views.

.. include:: integration/clocks.rst

A port register is a flop that a data input reaches, or a data output is
driven from, through logic alone. The same registers are found in both
modes, the macros left out. "Found" counts them for both clocks together,
and "clocked" counts those that the timer gives an arrival of the row's
clock. Where the shift rows count fewer clocked registers than were found,
the missing ones are the flops behind clock gates, whose test enable the
shift mode holds at 1. In the views session the timer
gives their clock pins no arrival at all, so those flops would be untimed
in shift. This has to be held against sign-off's shift timing, and
resolved in the shift constraints or the clock gate's timing view, before
shift timing of the block can be trusted.

The abstract's tree paths span the earliest and the latest clock pin of
all the block's registers, macros included, while the port budgets count
from the mean. A top that balances its clock to this block should balance
to the mean latency of the port registers in the first table, and take
the spread between its minimum and maximum as skew that the block's own
timing already carries.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous to their clocks.
Each is synchronized inside by two flops of ``reset_sync`` and then held for
the rest of its minimum length. A pulse shorter than the minimum may be
missed.

=============  =========================  ==============================
reset          minimum length             domain
=============  =========================  ==============================
``rst_n``      16 ``clk`` cycles          the whole ``clk`` domain
``reg_rst_n``  4 ``reg_clk`` cycles       the register port
=============  =========================  ==============================

These are the lengths of the interface document (Resets), which also says
what each domain does while the other is in reset. The transmit flit layer
is expected to be reset with the block, because sequence numbers restart at
zero and the initial credits are returned after the core reset. Both resets
reach only the first stage of their synchronizers, so their constraints
bound them to 1,000 ps in the functional mode and 5,000 ps in shift,
without a hold check.

Power grid and bumps
--------------------

The block has its own grid, with rails on M1 and M2 under every row,
straps on M5 to M9, and the macros' M4 supply pins joined by M5 straps. The supply
pins are the M9 straps, 1.6 um wide and 43.2 um apart for each rail, and
the M8 straps below them run across at the same pitch. Our static drop is
computed with a bump of each rail at every crossing of that rail's M9 and
M8 straps, a 43.2 um square grid for each rail. ``make bumps`` writes those
sites from the floorplan into the sign-off's bump list, and the chip's bump
map should give the block at least that density over the L. Note that
some of those sites fall in the notch while our grid crosses it (see
Outline and notch).

Using the timing abstract and the SDCs
--------------------------------------

The timing abstract is a Liberty model of the block in the functional mode
(``scan_en`` at 0), at SS, TT and FF, one session for each corner. Each is
written from the final parasitics with the block's functional constraints,
except ``set_driving_cell``, which ``write_timing_model`` would otherwise
count into every arc. The top therefore supplies its own drivers and
loads. ASAP7 has one set of extraction rules, so the three corners share
one extraction and differ only in their cells.

Note that ``write_timing_model`` writes ``VDD`` and ``VSS`` as plain input
pins, with no ``pg_pin`` group. A top-level flow that reads the views must
not take them for signals (tie them or leave them unconnected in the
timing netlist).

The hand-off SDCs are our two modes written out by OpenSTA after the final
layout was loaded, so every budget is a number and refers to the register
that our constraints picked as the mean clock arrival (``-reference_pin``).
They source nothing and need no procedures, so any timer can read them
with the final netlist. Use them to time the block flat at the top, with
the final netlist and its SPEF, or to rerun the block alone. They are not
meant to be read with the timing abstract, which already holds the block's
internal timing.

Hand-off views
--------------

``make views`` builds every view below from ``build/flitrx/final.odb`` into
``build/flitrx/views/``, regenerates the tables of these notes and runs
``make check-views``. ``make check-views-bad`` breaks a copy of each checked
view and must see every check fail on it.

===============  ========================  =======================================  ==========================================
view             file                      made by                                  checked against
===============  ========================  =======================================  ==========================================
layout           ``flitrx.gds``            a copy of the final GDS                  sign-off's DRC and LVS, which read the
                                                                                    final GDS
abstract         ``flitrx.lef``            ``write_abstract_lef``                   the final DEF's pins, layers and shapes,
                                           ``-bloat_occupied_layers``, cut to the   the notch, obstructions over the whole
                                           L by ``flow/notch_lef.py``               L, read back by KLayout and OpenROAD,
                                                                                    and the routed database's notch
timing abstract  ``flitrx_ss.lib``,        ``write_timing_model``, one corner a     the final DEF's pins and directions,
                 ``flitrx_tt.lib``,        session, functional mode                 read back by OpenSTA
                 ``flitrx_ff.lib``
netlist          ``flitrx.v``              ``write_verilog`` without fill, decap    linked by OpenSTA in the SDC check
                                           and tap cells
parasitics       ``flitrx_ss.spef``,       copies of the final extraction           none of ours; sign-off extracts its own
                 ``flitrx_tt.spef``,
                 ``flitrx_ff.spef``
constraints      ``flitrx_func.sdc``,      ``write_sdc`` after each mode's          plain SDC commands only, no variable,
                 ``flitrx_shift.sdc``      constraints were read on the final       read back by OpenSTA on the final netlist
                                           layout                                   with nothing printed
===============  ========================  =======================================  ==========================================

The views are not committed, because the sign-off configuration compares
no committed view with a rebuilt one. The tables under
``doc/integration/`` are the only generated files that are committed.

The following is not checked by us. The SPEF copies are not compared with
anything. The timing abstract is not compared with flat timing of the
netlist, so a wrong arc would only show at the top. The SDC check reads the
constraints back but does not compare their budgets with the specification,
which sign-off does on our own constraints.
