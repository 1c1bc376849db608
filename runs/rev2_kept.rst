Runs rev2_dev and rev2_kept: layout revision 2 on release 1.3's kept database
=============================================================================

The change of layout revision 2 (``STATUS.drained``, ``IRQ_MASK[6]``, ID
0x0FD20002) was developed on the final database of run ``make_r13d``, the
signed-off release 1.3, kept from that run's clone. The patched copy was
synthesised by the frozen synthesis script (``make rev2-synth``), and
``scripts/rev2_patch.py`` found the nets of the frozen layout that the
change reads and checked the 19-cell patch against that synthesis (run
``rev2_patch``)::

   rev2_patch: 141 registers of the register file compared with the patched synthesis over 4096 random patterns
   rev2_patch: cells by kind and2 3, dff 3, inv 1, mux2 3, nand2 3, nor2 3, or2 3
   rev2_patch: PASS

``tests/rev2_patch_bad.py`` spoils the patch four ways (the read address of
bit 6, the soft-reset block, the ID bit 0, the ``irq`` term), and the check
catches each (run ``rev2_patch_bad``).

First stage run
---------------

Run ``rev2_dev`` was ``make rev2-change`` on 4 threads. The stage took the
19 cells from clusters ``spare_c3_r5``, ``spare_c3_r6`` and ``spare_c4_r6``
(83, 93 and 129 um from the ``STATUS`` flip-flops), put the three flip-flops
on ``clkleaf_net_8615636`` (two loads before) and stitched them between
``status[2]`` and ``status[3]``. It rerouted 47 nets whose pins changed.

Detailed routing was not the small job that the count of nets suggests. Its
first pass reads the whole die, and it opened on 408 violations, 192 of them
Metal1 spacing between clock nets (with their non-default rule) and the
decaps' supply shapes, which the repair rounds never see because they route
with the fill taken out. They went in the third iteration, as in the rounds
of release 1.3 (314, 216, 213, 0 in round ``fast_shift_last``)::

   [INFO DRT-0199]   Number of violations = 408.
   [INFO DRT-0199]   Number of violations = 230.
   [INFO DRT-0199]   Number of violations = 224.
   [INFO DRT-0199]   Number of violations = 0.

The final read found no miss, but setup at the slow corner fell from +0.59
to +0.38 ns on the estimator's ``hist_b_addr`` paths. They run down the soft
reset's buffer tree, and the new ``nor2`` on the soft reset's own flip-flop
output raised that net from 0.068 to 0.100 pF and its slew from 0.437 to
0.633 ns, which cost the trunk 0.21 ns::

   before  0.624    3.829 ^ u_core.u_reg_file.soft_reset$_DFFE_PN0P_/Q      12.153 arrival, slack +0.59
   after   0.766    3.972 ^ u_core.u_reg_file.soft_reset$_DFFE_PN0P_/Q      12.153 arrival, slack +0.38

The patch script now lists, for each net that the change reads, every copy
of equal function with room under the fanout limit, leaves of buffer trees
first, and the stage takes the copy nearest each spare cell. The soft reset
then comes from leaf ``net14264``.

Second stage run and sign-off
-----------------------------

Run ``rev2_kept`` is the same stage with that fix (``make rev2-change``, 4
threads, 20 min of detailed routing, no violation left), the final read
(no miss), the frozen finishing steps, seal ring and fill, and then
``scripts/signoff_all.py --levels ofdr_chip_rev2`` on the result::

   SIGNOFF PASS ofdr_chip_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

``[frozen]`` passed 7 of 7 items against release 1.3's final database, and
the goals hold 0 cells added, removed, resized and moved. The command counts
118 nets rerouted, against the 47 whose pins changed, because the detailed
router also moves neighbouring wires while it clears violations.

Two own scripts failed at first, because the patched bench put SPI reads
inside the power windows of the ``workload`` and ``partial`` runs, which
must hold no frame::

   power: FAIL, full: run workload has SPI frames inside its sweep window (2771, 10963)
   power: FAIL, partial: run partial has SPI frames inside its sweep window (4984, 13176)

The reads inside the workload's burst were dropped (back-to-back sweeps stay
checked in the ``bist`` and ``meeting`` runs), and the partial run's per-gap
checks moved to three sweeps after its window. ``make rev2-bench`` passes
with the new bench, and the workload power and the IR map then passed on
the same database. The sign-off above ran with the earlier bench, so its
bench, gate simulation, coverage and mutant figures are those of that bench.

.. table:: Release 1.3 (run ``make_r13d``) against revision 2 (run ``rev2_kept``)

   ====================================  ===================  ===================
   Figure                                Release 1.3          Revision 2
   ====================================  ===================  ===================
   Setup slow / typ / fast, func (ns)    +0.594 / +0.394 /    +0.578 / +0.394 /
                                         +0.262               +0.262
   Hold slow / typ / fast, func (ns)     +0.124 / +0.122 /    +0.124 / +0.121 /
                                         +0.027               +0.027
   Hold slow / fast, shift (ns)          +0.193 / +0.027      +0.193 / +0.027
   Setup slow, shift (ns)                +12.756              +12.756
   Clock pin slew (ps)                   53.3                 57.6
   Port skew (ns)                        1.168                1.166
   Wire (m)                              2.4640               2.4695
   Vias                                  378,318              378,563
   Registers                             5,381                5,384
   Cells added, removed, moved, resized  --                   0, 0, 0, 0
   Nets rerouted                         --                   118
   Spare cells used                      --                   19 of 1,430
   Static IR drop, VDD                   4.927 mV (0.411%)    4.929 mV (0.411%)
   Power at full load                    120.63 mW            120.66 mW
   Idle, partial against full            4.8%, 53.4%          4.8%, 53.4%
   Gating share                          95.0% of 5,491       95.0% of 5,491
   Grid current, worst part              48.9% (VSS Metal1)   48.9% (VSS Metal1)
   ====================================  ===================  ===================

The own scripts on the changed database, each with the list of used spares
where it takes one:

- Scan shift: 8 chains of 672 to 675 flops (5,384 in all) shift, load,
  capture and unload exactly.
- BIST on the final netlist: clean ``BIST_RESULT`` 0x100, a stuck bit in
  ``bank_ram2`` gives exactly bit 5, and the patched chip bench's ``bist``
  run passes, with ID 0x0FD20002.
- Four-state simulation of the patched RTL: every control output 0 or 1 from
  cycle 3.
- Workload power: idle 4.8% and partial 53.4% of full load.
- IR map at the kit's layer values: VDD 0.29%, VSS 0.23%.
- Gating share 95.0%, the three used flip-flops counted by their own clock.
- Grid current: 26 items within their limits, 10 unchecked, worst part as in
  release 1.3 (runs/grid_current_trace.rst gives its cause).
- Decap amount: 93,284 decaps, all LOCKED. Pad map and floorplan check pass,
  the chains within four flops (672 to 675).

The bench without frames in the power windows keeps coverage at 99.5% of
lines and 99.0% of branches and catches 26 of 30 mutants and 14 of 20 in
control, exactly the bars as before (run ``rev2_mut2``). Its gate
simulation on both netlists was left to the clean run.

``make rev2-handoff`` wrote the 12 views of revision 2 (291 MB) from this
database, read them back (``check_views: PASS``) and compared the Liberty
models with flat timing at every port: the largest difference is 0.0445 ns
(``out_data[7]`` hold at the slow corner), as in release 1.3 (run
``rev2_handoff_kept``).

Not run on this database: the release bars, which were left to the clean run
of both levels.
