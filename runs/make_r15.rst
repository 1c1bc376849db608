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
   sign-off of ``ofdr_chip_rev2``              06:09     running
   own scripts of ``ofdr_chip``                06:09     running
   own scripts of ``ofdr_chip_rev2``           not yet
   release bars of ``ofdr_chip_rev2``          not yet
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

The sign-off of ``ofdr_chip_rev2``, the own scripts of both levels and the
release bars of ``ofdr_chip_rev2`` were still running when this part of the
record was written (06:15 UTC). Release 1.4 is not signed off by this
record until they have ended and their results are added here.
