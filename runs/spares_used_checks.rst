Checks with the list of used spares
===================================

Layout revision 2 connects spare cells of release 1.3 into the logic and
lists them in a CSV file (``instance,master,cluster,function``). On such a
database the floorplan check would miss three items, because a used spare
flip-flop is chained but left out of the flip-flop count, a chain grows by
one, and the used spare is no longer tied. The floorplan check, the scan
shift simulation and the gating share now take the list with
``--spares-used FILE`` (see the plan, Spare cells, decoupling capacitance
and grid current). The floorplan check also had to run on a final database,
where it failed 12 items on release 1.3's ``eco/6_final.odb``. Chains 1 to 7
missed as chain 0 did:

::

   check_floorplan: MISS scan_en reaches every scan flop and clock gate (u_core.u_adc_capture.a_pad\[0\]$_DFF_PN0_ _183819_ _183820_)
   check_floorplan: MISS chain 0 runs from adc_a_data[0] to the mux of out_data[0] (0 flops)
   check_floorplan: MISS every scan flop in a chain (0 of 5381)
   check_floorplan: MISS root gates within 60 um of the core centre, enable registers within 50 um (u_core.u_clk_rst.gen_bank\[0\].u_gate_bank_ram.enable$_DFF_PN0_ u_core.u_clk_rst.gen_bank\[1\].u_gate_bank_ram.u_gate.u_cell u_core.u_clk_rst.gen_bank\[1\].u_gate_bank_ram.enable$_DFF_PN0_)
   check_floorplan: MISS spare inputs tied to their cluster's tie-low, outputs open, gates dont_touch (spare_g1_mux2 dont_touch False; spare_g1_xor2 dont_touch False; spare_g1_or2 dont_touch False)
   check_floorplan: FAIL, 12 misses

The chains and ``scan_en`` pass through the hold rounds' delay cells
(``sg13g2_dlygate4sd3_1``), which the check did not follow, so it now
follows them as the scan shift simulation does. Two items cannot apply past
the clock tree, because ``flow/release_cells.tcl`` frees the root gates for
the tree builder and lifts every dont_touch mark. On the final database the
root gates stand 40 to 807 um from the core centre. On a routed database the
check therefore tests each root gate for its enable register, and the tie
nets rather than the gates for dont_touch, and prints both skips.

Results
-------

``tests/spares_used.sh`` ran with ``NUM_CORES=3`` on run ``make_r13d``'s
``eco/6_final.odb`` and on a copy in which ``spare_c3_r5_dff`` stands between
``u_core.u_resample_gen.offset_1[5]`` and ``offset_1[4]`` on chain 1 (673
flops). Its clock, reset and D come from ``u_core.u_reg_file.status[0]``
(clock net ``clknet_4_9_0_core_adc_clk_regs``, 6 loads), its scan enable
from its downstream neighbour. The new connections are not routed.

.. table::

   ==========================  ===============================  ==================================  ==================================
   Check                       Release 1.3, no list             Copy with the list                  Copy without the list
   ==========================  ===============================  ==================================  ==================================
   ``check_floorplan.py``      PASS                             PASS, chains 672 to 674, 5,382      FAIL, 3 misses
                                                                of 5,382 flops chained
   ``scan_shift.py``           PASS, 8 chains of 672 to 673     PASS, 8 chains of 672 to 674        FAIL, the chains hold 5,382 flops
                               (5,381)                          (5,382)                             against 5,381
   ``gating_share.py``         PASS, 95.0% of 5,491             PASS, 95.0% of 5,491, the used      PASS, the flop counted among the
                                                                flop ungated from the ``adc_clk``   spares
                                                                pad
   ==========================  ===============================  ==================================  ==================================

Without the list the floorplan check misses the three items:

::

   check_floorplan: MISS every scan flop in a chain (5382 of 5381)
   check_floorplan: MISS chains balanced within one flop (672 to 674)
   check_floorplan: MISS spare inputs tied to their cluster's tie-low, outputs open, tie nets dont_touch (spare_c3_r5_dff/RESET_B not tied low; spare_c3_r5_dff/SCD not tied low; spare_c3_r5_dff/Q not open)
   check_floorplan: FAIL, 3 misses

A list that names a spare still tied (``spare_c3_r6_dff``), gives the used
flop the master ``sg13g2_mux2_1``, or names a missing ``spare_c99_r9_dff``
fails all three checks. A list without its header fails the floorplan check,
and an empty list fails the gating share on the clocked spare. A routed copy
with one tie net's dont_touch lifted and the enable register of
``u_gate_front`` renamed fails the floorplan check on both items.
``tests/spare_checks.sh`` still passes on run ``make_r13d``'s
``base/3_place.odb``, and the floorplan check's output on that database is
unchanged.

Open points
-----------

The used flop is clocked from ``STATUS[0]``'s net, which is on the ungated
clock, so no used flop behind a clock gate was tried. Without the list the
gating share still passes on the copy and counts the used flop among the
spares. A listed gate (not a flip-flop) was not tried. The test database is
not timed, and its new nets have no routes. ``signoff_all.py`` and the
Makefile targets do not pass a list yet.
