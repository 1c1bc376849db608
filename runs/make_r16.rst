Run make_r16: release 1.3 rebuilt and layout revision 2 with the framer's copies signed off
===========================================================================================

Run ``make_r16`` rebuilt release 1.3 in a clean clone of commit 40dde33 with
an empty ``HOME``, on 8 threads, with the stages of ``make signoff`` one at a
time (``make prerequisites``, ``make gds``, ``make eco``, ``make
finish-gds``). The clone was then moved to commit 4a21352, which changes no
input of those stages (only ``eco/``, the revision 2 stage and its scripts,
tests and documents), and ran ``make rev2 NUM_CORES=8`` and
``scripts/signoff_all.py`` for ``ofdr_chip_rev2`` and then for
``ofdr_chip``. This is not one ``make signoff`` from a clean checkout of
commit 4a21352. ``make signoff`` in the moved clone would have started the
flow afresh, because the flow's settings stamp counts every script under
``flow/`` but the post-route ones, and the revision 2 stage is not listed
among those.

The rebuilt release 1.3 netlist equals runs ``make_r13d`` and ``make_r15``
byte for byte (``6_final.v``, SHA-256 e3d51303...).

Stages
------

.. table:: Time of each stage (UTC, 27 December), from file times and logs

   ==========================================  ========  ========  ===========
   Stage                                       Start     End       Time
   ==========================================  ========  ========  ===========
   synthesis to GDS of the flow (release 1.3)  14:32     15:17     45 min
   nine repair rounds                          15:17     17:47     2 h 30 min
   final read, decaps, read, report, GDS       17:47     17:54     7 min
   seal ring and fill                          17:54     17:59     5 min
   revision 2: copy, synthesis, patch check    18:00     18:01     1 min
   revision 2: spares connected and rerouted   18:01     18:13     12 min
   revision 2: final read, report, GDS, seal   18:13     18:23     10 min
   sign-off of ``ofdr_chip_rev2``              18:24     19:09     45 min
   own scripts of ``ofdr_chip_rev2``           19:09     19:25     16 min
   sign-off of ``ofdr_chip``                   19:25     20:15     49 min
   own scripts of ``ofdr_chip``                20:15     20:32     17 min
   ==========================================  ========  ========  ===========

Round ``slow_func`` took 64 min with its extraction (15:17 to 16:21), against 66 min in run ``make_r15``.

The change
----------

The patch check found the same register file nets as in run ``make_r15``
and the framer's inputs and pins that the last dry run found
(runs/rev2_framer_dry.rst)::

   rev2_patch: framer_pin_0           net13693
   rev2_patch: framer_pin_0@gate      sweep_chan_b_1
   rev2_patch: framer_pin_0@pin       ('_178324_', 'A_N')
   rev2_patch: framer_pin_1           net13631
   rev2_patch: framer_pin_1@gate      sweep_chan_b_0_n
   rev2_patch: framer_pin_1@pin       ('_178327_', 'A1')
   rev2_patch: 316 registers of the register file and the framer, and those that a rewired pin reaches, compared with the patched synthesis over 4096 random patterns
   rev2_patch: cells by kind and2 5, buf 2, dff 5, inv 3, mux2 5, nand2 5, nor2 5, or2 5, xor2 4
   rev2_patch: PASS

``tests/rev2_patch_bad.py`` on this run's final netlist caught each of its
seven spoilt patches (four of the register file, three of the framer).

The stage took the register file's 19 cells from the same three clusters as
in release 1.4 and the framer's 20 from ``spare_c6_r2`` (21 um from the
framer's ``chan_b_on`` flip-flop), ``spare_c7_r2`` (131 um), ``spare_c6_r3``
(141 um) and ``spare_c6_r1`` (145 um). The framer's copies took the leaf
``clkleaf_net_9915649`` of the framer's root gate (28 of 173 framer
flip-flops qualified) and went into the scan chain between
``frame_pending`` and ``pair_valid``. 39 spare cells were used and the pins
of 83 nets changed. The detailed router ended at 0 violations (477, 254,
238, 0), no antenna rule broke, and the final read of every mode at every
corner found no miss.

``flow/rev2_paths.tcl`` on the final read's extraction gives the worst
paths through the 44 outputs of the used spares:

.. table:: Worst paths through the spare cells (ns)

   ======  ========  =======  ======  =================================================
   Corner  Mode      Setup    Hold    Worst hold path
   ======  ========  =======  ======  =================================================
   slow    func      +2.182   +0.421  ``out_m_tag`` to the copy of entry 0
   typ     func      +5.193   +0.189  ``out_m_tag`` to the copy of entry 0
   fast    func      +6.899   +0.099  ``out_m_tag`` to the copy of entry 0
   slow    shift     +32.182  +0.421  ``out_m_tag`` to the copy of entry 0
   fast    shift     +36.899  +0.099  ``out_m_tag`` to the copy of entry 0
   ======  ========  =======  ======  =================================================

The worst setup path is release 1.4's, from the framer's write pointer
through ``active`` to ``STATUS[6]`` (+2.228 ns in run ``rev2_kept``). The
entries' own paths through their chains keep +0.768 and +0.817 ns of hold
at the fast corner, far more than on the flow database where the chains
were sized, since the entries' flip-flops see their clock 0.51 ns later
after the repair rounds::

   1.478   u_core.u_sweep_ctrl.chan_b_0$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
   1.771 v u_core.u_sweep_ctrl.chan_b_0$_DFFE_PN0P_/Q
   2.502 v spare_c6_r2_dff/D, after seven spare cells
   1.734   data required time (clock 1.845)
   0.768   slack (MET)

Sign-off of ``ofdr_chip_rev2``
------------------------------

::

   SIGNOFF PASS ofdr_chip_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``[frozen]`` passed 7 of 7 items and the goals 9 of 9: no cell added,
removed, resized or moved, and 158 nets rerouted, 75 of them beyond the 83
whose pins changed. The bench passed 16 of 16 items and gatesim 24 of 24,
the ``meeting`` run's channel B check among them, on the patched RTL and on
both netlists.

.. table:: Figures of ``ofdr_chip_rev2`` against release 1.4 (run ``make_r15``)

   =============================  ==============  ==============
   Figure                         Release 1.4     Release 1.5
   =============================  ==============  ==============
   setup, slow (ns)               +0.578          +0.555
   setup, typical (ns)            +0.394          +0.394
   setup, fast (ns)               +0.262          +0.262
   hold, slow (ns)                +0.124          +0.124
   hold, typical (ns)             +0.121          +0.121
   hold, fast (ns)                +0.027          +0.027
   shift hold, slow (ns)          +0.193          +0.193
   clock pin slew (ps)            57.6            57.2
   shift port skew (ns)           1.166           1.167
   registers                      5,384           5,386
   wire (um)                      2,469,548       2,472,567
   vias                           378,563         378,683
   IR drop, VDD                   0.411%          0.411%
   power (mW)                     120.66          120.67
   spare cells used               19              39
   nets rerouted                  118             158
   =============================  ==============  ==============

The worst setup path at the slow corner runs from the soft reset's
flip-flop into the estimator's ``hist_b_addr[3]`` (+0.555 ns), the path
family that one load on that flip-flop had slowed in run ``rev2_dev``. The
change adds no load to that net; the 0.023 ns against release 1.4 was not
traced.

Every own script passed on the revision 2 database (``signoff_all: PASS``):
scan shift through 8 chains of 672 to 675 flops (5,386 in all), BIST on the
final netlist (``BIST_RESULT`` 0x100 clean, exactly bit 5 with a stuck bit
in ``bank_ram2``), the four-state simulation, idle 4.8% and partial 53.4% of
full load, gating 95.1% of 5,491 flip-flops, the IR map (VDD 0.29%, VSS
0.23% at 75.7 mW), the pad map, the floorplan check, grid current (26 items
within their limits, worst part 48.9%, 10 unchecked) and the decap amount
(93,284, all locked, 3.45 nF).

Hand-off views
--------------

In the same clone, ``make rev2-handoff NUM_CORES=4`` (19:28 to 19:37,
beside the sign-off of ``ofdr_chip``) wrote the 12 views of revision 2
(291 MB) to ``build/flow/handoff_rev2`` and read them back::

   check_views: PASS, 12 views read back
   compare_models: slow: 59 ports timed in both sessions (67 signal pins in the model), 0 over 0.050 ns; largest difference +0.0445 ns (out_data[7] hold: flat +8.641 ns, model +8.686 ns)
   compare_models: PASS, models within 0.050 ns of flat timing at slow, typ, fast

Sign-off of ``ofdr_chip``
-------------------------

Release 1.3 passed its sign-off again on the rebuilt database, with the
figures of run ``make_r15`` (setup +0.594, +0.394 and +0.262 ns, hold
+0.124, +0.121 and +0.027 ns, shift hold at slow +0.193 ns, clock pin slew
53.3 ps, 2,464,016 um of wire, 378,318 vias, VDD drop 0.411%, 120.63 mW)::

   SIGNOFF PASS ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own script passed on release 1.3's database too (``signoff_all:
PASS``): scan shift through 8 chains, BIST on the final netlist, the
four-state simulation, workload power, gating share, IR map, pad map,
floorplan check, grid current and decap amount. The make through both
sealed GDS took 3 h 51 min (14:32 to 18:23), and the two levels' sign-off
and own scripts 2 h 9 min after it.

What was not run
----------------

- The release bars (``--release``) of release 1.5, at either level.
- One ``make signoff`` from a clean checkout of commit 4a21352: the clone
  built release 1.3 at commit 40dde33 and was moved to commit 4a21352 after
  it, as described above.

``runs/signoff.csv`` is the file that the two sign-off runs recorded in the
clone. Its ``ofdr_chip`` rows equal run ``make_r15``'s; its
``ofdr_chip_rev2`` rows are release 1.5's.
