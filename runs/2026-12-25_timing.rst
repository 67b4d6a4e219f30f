Placement timing of the re-pipelined read side
==============================================

Run: ``make floorplan`` and ``make place PLACE_REPAIR_TIMING=1 THREADS=6``,
then ``SCAN_HELD=1 make report``, on commit 5ddbdc0 of the branch that main
merged as 687df6f (its RTL, constraints and flow up to placement are those
of 687df6f). The RTL is the frozen one with the re-pipelined read side
restored and the same-number fix in credit_return (function record). The
floorplan is the one of 20ba2ec (bank row under the north edge). Figures at
SS with 5% OCV, the 30 ps setup uncertainty, scan flops and clock gates in,
ideal clocks and ``scan_en`` held at 0 as in sign-off. Every figure that
rests on the SRAM views is an estimate.

The frozen RTL's clock-tree stage on the same floorplan missed setup by
1,052 ps, nearly all of it on the first landing's read side (backend
record). With the re-pipelined read side the placement needs its setup
repair only for the last few hundred picoseconds.

====================================  ==========  ==========  =========================
stage                                 WNS (ps)    TNS (ns)    time
====================================  ==========  ==========  =========================
synthesis                             n/a         n/a         80,855 cells, 35,397 um2
after repair_design                   -648.1      -734.8      5 minutes
after setup repair (10% of ends)      -25.6       -0.178      18 minutes more
====================================  ==========  ==========  =========================

After repair the placement holds 97,254 standard cells (2.1% SLVT) and
39,800 um2 of cells and macros. ``make report`` groups the 18 failing
endpoints:

.. code-block:: text

   failing groups: worst slack (ps), endpoints, start -> end
        -25.6     6 u_credit_return.gen_channel[*].read_index[*]_reg/QN -> u_credit_return.desc_left[*]_reg/D
        -17.8     1 u_flit_tracker.table_decided1[*]_reg/QN -> scan_out[*]
        -17.7     2 u_flit_tracker.flit4_touches[*]_reg/QN -> u_write_xbar.write_ptr[*]_reg/D
        -16.5     2 u_flit_tracker.replay_age[*]_reg/QN -> u_read_sched.write_conflict[*]_reg/D
        -10.0     2 u_credit_return.gen_channel[*].head[*]_reg/QN -> u_credit_return.gen_channel[*].occupancy[*]_reg/D
         -6.9     1 u_rx_ingress.beat_data[*]_reg/QN -> u_fec_syndrome.norm_s1[*]_reg/D
         -5.5     1 u_write_xbar.piece_seq[*]_reg/QN -> u_credit_return.desc_seq[*]_reg/D
         -0.4     1 u_credit_return.gen_channel[*].read_index[*]_reg/QN -> u_credit_return.desc_left[*]_reg/D
         -0.2     2 u_write_xbar.piece_seq[*]_reg/QN -> u_credit_return.gen_channel[*].read_index[*]_reg/D

The placement target (WNS no worse than -50 ps at SS) is met with 24 ps to
spare. The worst path (25 cells) runs from a channel's read index through
the descriptor count into ``desc_left``. The repair now runs by default
(``PLACE_REPAIR_TIMING = 1`` in the settings). This placement was not taken
on through the clock tree and routing: the routed layout and the whole
sign-off run of this session are of the frozen RTL (route record).
