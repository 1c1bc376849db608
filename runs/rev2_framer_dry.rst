Framer copies of revision 2: dry runs of the stage (runs ``rev2_dry1`` to ``rev2_dry7``)
=========================================================================================

The framer's copies of the channel B enables were first tried on release
1.3's routed flow database (``results/.../base/6_final.odb`` of the clean
clone of run ``make_r16``), before its repair rounds had finished. That
database has the final clock tree and spare cells, but not the rounds' hold
and setup repair, so only the paths through the new cells were judged. Each
dry run is ``scripts/rev2_patch.py`` on that database's netlist,
``flow/rev2_eco.tcl`` on 4 threads and ``flow/final_read.sh`` on the result.
Runs ``rev2_dry3``, ``rev2_dry4`` and ``rev2_dry7`` were also read by
``signoff run signoff/ofdr_chip_rev2.toml --only design,equiv,frozen,gatesim``
with the patched synthesis.

The entries' flip-flops in ``sweep_ctrl`` sit on the ungated trunk, whose
leaves reach them at 0.97 ns at the fast corner, and the copies on the
framer's root gate at 1.78 ns. A direct path from an entry to its copy misses
hold by 0.22 ns::

   0.972   u_core.u_sweep_ctrl.chan_b_0$_DFFE_PN0P_/CLK
   1.273 v u_core.u_sweep_ctrl.chan_b_0$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.445 v spare_c6_r2_mux2/X (sg13g2_mux2_1)
   1.666   data required time (clock 1.783, uncertainty 0.050, CRPR -0.075, hold -0.092)
  -0.220   slack (VIOLATED)

.. table:: Dry runs, hold at the copies' D pins (fast corner) and sign-off items

   ==========  ==============================================  =========  =========  ================================
   Run         Change                                          Copy 0     Copy 1     equiv, frozen, gatesim
   ==========  ==============================================  =========  =========  ================================
   rev2_dry1   entries straight into the copies                -0.220     -0.083     not run
   rev2_dry2   three spare cells on each entry                 -0.038     +0.008     not run
   rev2_dry3   five cells on each entry                        +0.147     +0.090     equiv fails, gatesim 14 of 24
   rev2_dry4   copies on a root-gate leaf with a reset         +0.017     -0.034     equiv fails, gatesim 24 of 24
   rev2_dry5   six cells on entry 1                            +0.018     +0.012     not run
   rev2_dry7   buffer-tree inputs, six and seven cells         +0.099     +0.145     all pass (6, 7, 24 of 24 items)
   ==========  ==============================================  =========  =========  ================================

Run ``rev2_dry3`` took the copies' clock from the framer flip-flop nearest
them, which sat behind a clock gate that synthesis had made of the framer's
``y_ok`` enable, and one copy's reset from a tie cell of a flip-flop without
reset. The copies then loaded only with a pair, so word 1 was 0 in ten bench
runs on the gate netlist. The stage now takes only flip-flops whose clock
reaches the framer's root gate without another clock gate and whose reset net
the reset tree drives (28 of 173 framer flip-flops).

Run ``rev2_dry4`` still failed equivalence: the copies had no partner in the
synthesised netlist. The patch had taken ``m_first`` from the nearest net of
equal function over its 4,096 random patterns, ``_054430_``, which is
``m_first`` gated by a compare of 17 bits of the step that no pattern hit.
Two edited copies of that database told the cause. With the copies' output
nets named after the RTL registers and the chains bypassed, the check paired
the copies and found their next states different (run ``rev2_dry4d``). With
``m_first`` also taken from the corrector's flip-flop, it passed 6 of 6 items
(run ``rev2_dry4c``). The patch now finds the framer's inputs, and the framer
pins that read an entry, only in the buffer, delay-cell and inverter trees of
their flip-flops. The register file's nets are still found by function, as in
release 1.4, and sign-off's equivalence check is what proves them.

The longer chains of run ``rev2_dry7`` hop to two further clusters
(``spare_c6_r3``, ``spare_c6_r1``), whose wire adds delay. Its worst hold
paths at the copies now start at the corrector's ``out_m_tag``, not at the
entries. The final read of that run lists no miss at any pin of a spare cell.

On the repaired database of run ``make_r16`` the entries' flip-flops see
their clock at 1.478 ns at the fast corner, 0.51 ns later than on the flow
database, and the copies at 1.845 ns. The chains therefore leave +0.768 and
+0.817 ns of hold there, and the worst hold path at the copies is the
``out_m_tag`` path, +0.099 ns. Chains of one or two cells would have met hold
on the repaired database, but the stage was not changed after the dry runs.
Why the entries' clock arrives later after the repair rounds was not traced.
