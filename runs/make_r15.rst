Run make_r15: release 1.3 rebuilt and layout revision 2 signed off, from a clean checkout
=========================================================================================

Run ``make_r15`` is ``make signoff SIGNOFF_CORES=8`` from a clean clone of
commit 9b75772 with an empty ``HOME``, run once from start to end without
moving the clone. It rebuilds release 1.3 from the frozen files, applies the
change of layout revision 2 to its final database, and signs off
``ofdr_chip`` and then ``ofdr_chip_rev2`` (the two sign-off runs take turns,
each level's own scripts run beside the other level's sign-off). The release
bars of ``ofdr_chip_rev2`` then ran in the same clone with ``--release -j
8``, started once that level's sign-off had ended. Release 1.3's own release
bars were not run again; they passed in run ``make_r13d`` on the same
database.

The rebuilt release 1.3 netlist equals run ``make_r13d``'s byte for byte
(``6_final.v``, SHA-256 e3d51303...), and the revision 2 netlist equals runs
``rev2_kept`` and ``make_r14`` (ffb4dc6d...).

Stages
------

.. table:: Time of each stage (UTC, 27 December), from file times and the round logs

   ==========================================  ========  ========  ===========
   Stage                                       Start     End       Time
   ==========================================  ========  ========  ===========
   synthesis to GDS of the flow (release 1.3)  00:35     01:22     47 min
   nine repair rounds                          01:22     04:14     2 h 52 min
   final read, decaps, read, report, GDS       04:14     04:25     11 min
   seal ring and fill                          04:25     04:31     6 min
   revision 2: copy, synthesis, patch check    04:31     04:33     2 min
   revision 2: spares connected and rerouted   04:33     04:50     17 min
   revision 2: final read, report, GDS         04:50     04:57     7 min
   revision 2: seal ring and fill              04:57     05:03     6 min
   sign-off of ``ofdr_chip``                   05:03     06:09     66 min
   sign-off of ``ofdr_chip_rev2``              06:09     07:21     72 min
   own scripts of ``ofdr_chip``                06:09     06:34     24 min
   own scripts of ``ofdr_chip_rev2``           07:21     07:43     22 min
   release bars of ``ofdr_chip_rev2``          07:21     08:10     49 min
   ==========================================  ========  ========  ===========

The make through the sealed revision 2 GDS took 4 h 28 min against 3 h 54 min
in run ``make_r14``. The same rounds on the same inputs took 2 h 52 min
against 2 h 31 min there, and the ``ofdr_chip`` sign-off 66 against 54 min,
on the same 8 threads with nothing else running beside the rounds; the
difference was not traced.

Where the rounds spend their time
---------------------------------

A sampler logged the length of each round's log every 20 s (not part of the
flow). The rounds' times were:

.. table:: Repair rounds of run ``make_r15``, extraction included

   ==================  ==========  ==================================
   Round               Time        Cells new, moved or resized
   ==================  ==========  ==================================
   ``slow_func``       66 min      453
   ``slow_shift``      13 min      225
   ``fast_func``       9 min       591
   ``fast_shift``      9 min       249
   ``slow_nets``       14 min      609
   ``fast_nets``       8 min       49
   ``slow_fix``        34 min      92
   ``fast_fix``        9 min       38
   ``fast_shift_last`` 9 min       38
   ==================  ==========  ==================================

Round ``slow_func`` spends about 52 of its 66 min in ``repair_timing
-hold``, which ran 310 iterations. From iteration 110 on, its worst endpoint
stays at ``out_data[12]`` (-0.579 ns), an output port that the command does
not repair; the round's own loop after it then adds the delay cells in
front of the output pads (``eco: out_data[12] hold -0.579 setup 2.130, delay
cell 1 added``). The 200 iterations after iteration 110 took about 16 min
and cut the total hold miss from -17.1 to -6.9 ns on other endpoints. Adding
the pads' delay cells before the command would likely shorten the round;
release 1.3's flow is frozen, so this is left for a later release.

Results
-------

Release 1.3 passed its sign-off again on the rebuilt database, with every
figure equal to run ``make_r13d``'s (setup +0.594, +0.394 and +0.262 ns,
hold +0.124, +0.122 and +0.027 ns at slow, typical and fast, shift hold
+0.193 ns at slow, wire 2,464,016 um, 378,318 vias, IR drop 4.927 mV,
0.411%, power 120.63 mW)::

   SIGNOFF PASS ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The own scripts of release 1.3 passed on it: scan shift, BIST on the final
netlist, the four-state simulation, workload power, gating share, IR map,
pad map, floorplan check, grid current and decap amount.

Revision 2 passed its sign-off, the first full one of this level with the
final patched bench (run ``rev2_kept`` signed off with the bench before its
power windows were cleared of frames)::

   SIGNOFF PASS ofdr_chip_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clean clone outside the project's
folder, which is why 29 checks pass here against 30 in run ``rev2_kept``.
``[frozen]`` passed 7 of 7 items against release 1.3's final database
(base layers, ports, pins, pin order, outline and clock tree unchanged but
for the spare flip-flops that ``frozen.except`` names), and the goals hold
0 cells added, removed, resized and moved; 118 nets were rerouted. The
patched bench passed 16 of 16 items and the gate simulation 24 of 24 on
both netlists; coverage is 99.5% of lines and 99.0% of branches, and the
mutants 26 of 30 and 14 of 20 in control, exactly at the bars.

.. table:: Release 1.3 against revision 2, both from run ``make_r15``

   ====================================  ===================  ===================
   Figure                                Release 1.3          Revision 2
   ====================================  ===================  ===================
   Setup slow / typ / fast, func (ns)    +0.594 / +0.394 /    +0.578 / +0.394 /
                                         +0.262               +0.262
   Hold slow / typ / fast, func (ns)     +0.124 / +0.122 /    +0.124 / +0.121 /
                                         +0.027               +0.027
   Hold slow, shift (ns)                 +0.193               +0.193
   Clock pin slew, typical (ps)          53.3                 57.6
   Port skew, shift, slow (ns)           1.168                1.166
   Wire (um)                             2,464,016            2,469,548
   Vias                                  378,318              378,563
   Registers                             5,381                5,384
   Static IR drop, VDD                   4.927 mV (0.411%)    4.929 mV (0.411%)
   Power at full load                    120.63 mW            120.66 mW
   ====================================  ===================  ===================

Every figure of revision 2 equals run ``rev2_kept``'s, as its netlist does.

The own scripts of revision 2 passed on its database, each given the used
spares where it takes them: scan shift through 8 chains of 672 to 675 flops
(5,384 in all), BIST on the final netlist (clean ``BIST_RESULT`` 0x100,
exactly bit 5 with a stuck bit in ``bank_ram2``, the patched chip bench's
``bist`` run passing), the four-state simulation, workload power (idle
4.8%, partial 53.4% of full load), gating share (95.0% of 5,491), IR map,
pad map, floorplan check, grid current and decap amount. ``make signoff``
ended with ``signoff_all: PASS`` and exit code 0 after 7 h 8 min, with this
summary (``build/flow/signoff_all/summary.txt``)::

   ofdr_chip       signoff              66.0 min  SIGNOFF PASS ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   ofdr_chip       scan_shift            3.5 min  PASS
   ofdr_chip       bist_netlist          6.6 min  PASS
   ofdr_chip       four_state            0.0 min  PASS
   ofdr_chip       power_workloads       5.6 min  PASS
   ofdr_chip       gating_share          0.1 min  PASS
   ofdr_chip       ir_map                5.8 min  PASS
   ofdr_chip       pad_map               0.1 min  PASS
   ofdr_chip       check_floorplan       0.1 min  PASS
   ofdr_chip       grid_current          2.4 min  PASS
   ofdr_chip       decap_amount          0.1 min  PASS
   ofdr_chip_rev2  signoff              72.4 min  SIGNOFF PASS ofdr_chip_rev2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   ofdr_chip_rev2  scan_shift            3.0 min  PASS
   ofdr_chip_rev2  bist_netlist          5.8 min  PASS
   ofdr_chip_rev2  four_state            0.0 min  PASS
   ofdr_chip_rev2  power_workloads       5.3 min  PASS
   ofdr_chip_rev2  gating_share          0.1 min  PASS
   ofdr_chip_rev2  ir_map                4.7 min  PASS
   ofdr_chip_rev2  pad_map               0.1 min  PASS
   ofdr_chip_rev2  check_floorplan       0.2 min  PASS
   ofdr_chip_rev2  grid_current          2.7 min  PASS
   ofdr_chip_rev2  decap_amount          0.1 min  PASS
   signoff_all: PASS

Release bars
------------

``signoff run signoff/ofdr_chip_rev2.toml -D flow=build/flow --release -j
8`` started at 07:21 in the same clone, once the recorded sign-off of
``ofdr_chip_rev2`` had ended, and ran beside that level's own scripts. It
passed::

   SIGNOFF PASS ofdr_chip_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

``make rev2-handoff`` then wrote the 12 hand-off views of revision 2 from
this database in the same clone (08:10 to 08:15 UTC, exit code 0), read them
back (``check_views: PASS, 12 views read back``) and compared the Liberty
models with flat timing at every port: the largest difference is 0.0445 ns
(``out_data[7]`` hold at the slow corner), as in run ``rev2_handoff_kept``.
