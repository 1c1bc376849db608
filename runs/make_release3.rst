Run make_release3: the release run
==================================

Run ``make_release3`` (``f5`` while it ran) is ``make signoff`` from a fresh
clone of commit 0987851 with an empty ``HOME``, on 8 threads, run once from
start to end without a pause or a change to the clone: the flow to GDS, the
eight ECO rounds, seal ring and fill, the sign-off command with ``--record``
and the project's own scripts. After the recorded sign-off had ended, the
sign-off command ran with the release bars in the same clone, beside the
project's scripts, and once ``make signoff`` had ended, ``make handoff`` and
``make check-views`` wrote and read back the hand-off views.

The design and flow files of commit 0987851 equal those of commit 3f987f3,
which run ``make_release2`` read from its seventh ECO round on, except for
comments in ``flow/eco.mk``; commits between them change records and
documents only.

Databases
---------

Each database of the run is byte-identical to that of run ``make_release2``
(md5, first eight digits):

.. table:: Databases of runs make_release2 and make_release3

   ==========================  ==========  ==========
   Database                    md5         Same
   ==========================  ==========  ==========
   ``base/6_final.odb``        60389898    yes
   ``eco/slow_shift.odb``      d30921dc    yes
   ``eco/fast_shift.odb``      50035d52    yes
   ``eco/fast_nets.odb``       d79a23f8    yes
   ``eco/slow_fix.odb``        6649b623    yes
   ``eco/6_1_fill.odb``        1b20b20d    yes
   ==========================  ==========  ==========

So the figures of run ``make_release2``, which was paused and moved one
commit forward before its seventh round, are those of one clean run, and
the sign-off report of this run gives every figure of that run to the last
digit (the 18 recorded figures in runs/signoff.csv are unchanged).

.. table:: Stage times (wall clock, 8 threads; trial runs used 6 more threads beside it)

   ==========================================  ===============  =======
   Stage                                       UTC              Minutes
   ==========================================  ===============  =======
   flow to the routed database                 03:37 to 04:19   42
   ``slow_func``, ``slow_shift``               04:19 to 04:52   33
   ``fast_func``, ``fast_shift``               04:52 to 05:30   38
   ``slow_nets``, ``fast_nets``                05:30 to 05:56   26
   ``slow_fix``, ``fast_fix``                  05:56 to 06:23   27
   final report, GDS, seal ring and fill       06:23 to 06:31   8
   ``signoff run --record``                    06:31 to 07:10   39
   project's scripts                           07:10 to 07:22   12
   ==========================================  ===============  =======

Sign-off
--------

``signoff run --record`` (from ``make signoff``) ended ``SIGNOFF PASS
ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record``. ``lock`` had no locked copy to compare against on this machine;
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed for
this design; ``record`` wrote the 18 figures to runs/signoff.csv instead of
comparing them.

.. table:: Figures of run make_release3 (sign-off report)

   ==================================  ===========================================
   Figure                              Value
   ==================================  ===========================================
   setup, worst                        +0.275 ns (func, fast)
   setup, func at slow / typ / fast    +0.353 / +0.409 / +0.275 ns
   hold, worst                         +0.095 ns (shift and func, fast)
   port skew, adc_clk, slow            0.407 ns (``bus_data[4]``); 1.083 ns in shift
   clock pin slew, typical             70.0 ps
   slew, capacitance, fanout           28 of 28 items
   static IR drop, full load           4.66 mV (0.389%) VDD, 3.69 mV (0.308%) VSS
   power in sign-off                   119.6 mW
   cell area                           922,357 um2
   wire length                         2.55 m
   DRC, LVS                            clean (3 of 3, 26 of 26 items)
   coverage                            99.5% of lines, 99.0% of branches
   mutants                             26 of 30, 14 of 20 (the ten survivors of runs/mutants.rst)
   ==================================  ===========================================

Project's scripts
-----------------

``make signoff`` ran the project's scripts on the database after the sign-off
command, and all passed (build/flow/signoff_all/summary.txt of the run). The
workload power table, the IR map and the pad map that they wrote are
byte-identical to runs/power_workloads.rst, runs/ir_map.png and
runs/pad_map.png from run ``make_release2``.

.. table:: Project's scripts on the database of run make_release3

   ====================  =======  ===================================================================
   Script                Minutes  Result
   ====================  =======  ===================================================================
   scan_shift            2.0      8 chains of 672 to 673 flops (5,381) shift, load, capture and unload
                                  exactly
   bist_netlist          4.5      clean BIST_RESULT 0x100; a stuck bit in ``bank_ram2`` gives exactly
                                  bit 5 (0x120); the chip bench's BIST run passes
   four_state            0.0      every control output is 0 or 1 from cycle 3 to cycle 400
   power_workloads       3.8      idle 4.7% and partial 53.3% of 59.110 mW standard-cell power at full
                                  load (runs/power_workloads.rst)
   gating_share          0.0      97.0% of 5,381 flip-flops behind a clock gate
   ir_map                1.6      VDD 0.46% and VSS 0.61% of 1.2 V at 74.5 mW; 0.58% and 0.76% at 1.25
                                  times full load, against 2% per rail (runs/ir_map.png)
   pad_map               0.1      the pad ring matches the plan's pad map (runs/pad_map.png)
   check_floorplan       0.0      pass (placed utilization 53.9%, chains within one flop)
   ====================  =======  ===================================================================

Release bars
------------

In the same clone, once the recorded sign-off had written runs/signoff.csv,
``signoff run signoff/ofdr_chip.toml -D flow=build/flow --release -j 6``
ran from 07:10 to 07:43, beside the project's scripts, and printed
``SIGNOFF PASS ofdr_chip: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``. Its record check (20 of 20 items) compared its figures with
those that the recorded run had just written, which equal the committed
runs/signoff.csv.

Hand-off views
--------------

After ``make signoff`` had ended, ``make handoff NUM_CORES=8`` wrote the 12
views (307,885,199 bytes) from the run's database and sealed GDS, from 07:43
to 07:44, and ``make check-views`` read every one back in 24 seconds and
printed ``check_views: PASS, 12 views read back``; its report equals that of
run ``make_release2`` line for line but for the folder names
(runs/handoff_views.rst). Against the views of run ``make_release2``, the
netlist, the LEF, the three Liberty models and the three SDC are
byte-identical; the three SPEF differ only in their ``*DATE`` line; and the
sealed and filled GDS (140,049,830 bytes in both) has the same records but
for the dates in its library and structure headers, as a record-by-record
comparison of the two files showed.
