Run make_converge: the flow with the repair after global route
==============================================================

Run ``make_converge`` is ``make signoff`` from a fresh clone of commit
2cd1899 with an empty ``HOME``, on 8 threads, run once from start to end
without a pause or a change to the clone: the flow to GDS with the repair
after global route on layer values fitted to the extraction, the nine ECO
rounds, seal ring and fill, the sign-off command with ``--record`` and the
project's own scripts. After the recorded sign-off had ended, the sign-off
command ran with the release bars in the same clone, beside the project's
scripts, and once ``make signoff`` had ended, ``make handoff`` and ``make
check-views`` wrote and read back the hand-off views.

Commit 2cd1899 changes three things against release 1.0 (commit 0987851):

- ``flow/config.mk`` switches on the stock repair after global route, with
  the layer values of ``flow/layer_rc.tcl`` and the setup-only timing
  repair of ``flow/grt_repair.tcl`` (margin 0.2 ns), taken over from the
  convergence trial (runs/flow_convergence.rst);
- the round ``slow_fix`` counts pins over 2.25 ns as over the slew limit
  (flow/eco.tcl);
- a last round, ``fast_shift_last``, repairs hold in shift mode at the fast
  corner (flow/eco.mk).

Commits after 2cd1899 change records and documents only.

Databases
---------

Up to placement the run's databases are byte-identical to those of run
``make_release3``. The clock tree database differs (64ccbd08 against
0759fbb6), although the stage's log equals that of run ``make_release3``
line for line except for folder names and the file that sets the layer
values, which the flow now names for every stage. Run ``cts_diff`` wrote
both databases out as text (each layer's resistance and capacitance, each
via's resistance, and each instance's master, place, orientation and
status, each net's pins and rule) and compared them: they differ only in the
stored resistance and capacitance of Metal2 to Metal5, which
``flow/layer_rc.tcl`` sets in the technology (Metal2 0.0874 ohm per square
and 0.000545 pF/um2 against the platform's 0.507 and 0.000846). Every
instance, place and connection is the same.
From the routed flow database on, every database is byte-identical to that
of the convergence trial (runs ``c7a`` to ``c7e``, md5, first eight digits),
which ran its stages after the clock tree on 6 threads:

.. table:: Databases of run make_converge against the trial

   ==========================  ==========  ==============================
   Database                    md5         Trial run, same
   ==========================  ==========  ==============================
   ``base/3_place.odb``        bfc46f78    ``make_release3``, yes
   ``base/6_final.odb``        dd1e70e9    ``c7a``, yes
   ``eco/slow_func.odb``       a74bd0b2    ``c7b``, yes
   ``eco/fast_shift.odb``      672ddccd    ``c7b``, yes
   ``eco/fast_nets.odb``       20a17e40    ``c7c``, yes
   ``eco/slow_fix.odb``        2527d8e3    ``c7e``, yes
   ``eco/fast_fix.odb``        6af160ab    ``c7e``, yes
   ``eco/6_1_fill.odb``        be961798    ``c7e``, yes
   ==========================  ==========  ==============================

So the trial's records describe this run's intermediate databases exactly,
and this run shows that the flow repeats them from a clean checkout at 8
threads.

ECO rounds
----------

.. table:: Work of each round, against run make_release3 (round logs)

   ===================  ==============================  ==============================  =====
   Round                ``make_release3``               ``make_converge``               Min.
   ===================  ==============================  ==============================  =====
   ``slow_func``        setup -5.24 ns at start; 1,201  setup -0.38 ns at start; 581    18
                        cells changed, 1,714 nets       cells changed, 954 nets
                        rerouted                        rerouted
   ``slow_shift``       258 cells, 385 nets             240 cells, 390 nets             14
   ``fast_func``        847 cells, 1,386 nets           815 cells, 1,374 nets           16
   ``fast_shift``       234 cells, 356 nets             198 cells, 310 nets             16
   ``slow_nets``        730 cells, 893 nets; 27 SRAM    699 cells, 942 nets; 24 SRAM    20
                        inputs and 29 nets buffered     inputs and 19 nets buffered
   ``fast_nets``        128 cells, 207 nets             291 cells, 504 nets             16
   ``slow_fix``         364 cells, 512 nets; setup      290 cells, 428 nets; setup      20
                        -0.57 ns at start               +0.03 ns at start, no chain
   ``fast_fix``         56 cells, 81 nets               57 cells, 71 nets               10
   ``fast_shift_last``  (not in that flow)              2 cells, 4 nets; shift hold     11
                                                        -0.18 ns at start
   ===================  ==============================  ==============================  =====

The repair after global route takes setup on the routed flow database from
-5.24 to -0.38 ns at the first round's start, and ``slow_fix`` starts with
setup met and finds no chain to thin. The hold rounds do about the same
work as before: hold, the port clocks and the SRAM inputs are the classes
that the rounds exist for, and the flow before routing does not repair hold.

.. table:: Stage times (wall clock, 8 threads; trial runs used up to 6 more threads beside it)

   ==========================================  ===============  =======
   Stage                                       UTC              Minutes
   ==========================================  ===============  =======
   flow to the routed database                 08:40 to 09:27   47
   ``slow_func``, ``slow_shift``               09:27 to 09:59   32
   ``fast_func``, ``fast_shift``               09:59 to 10:31   32
   ``slow_nets``, ``fast_nets``                10:31 to 11:06   35
   ``slow_fix``, ``fast_fix``                  11:06 to 11:36   30
   ``fast_shift_last``                         11:36 to 11:47   11
   final report, GDS, seal ring and fill       11:47 to 11:57   10
   ``signoff run --record``                    11:57 to 12:42   45
   project's scripts                           12:42 to 12:55   13
   ==========================================  ===============  =======

The ECO rounds took 2 h 20 min, against 2 h 4 min for the eight rounds of
run ``make_release3``; the repair after global route added about 5 minutes
to the flow (47 against 42).

Sign-off
--------

``signoff run --record`` (from ``make signoff``) ended ``SIGNOFF PASS
ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record``. ``lock`` had no locked copy to compare against on this machine;
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed for
this design; ``record`` wrote the 18 figures to runs/signoff.csv instead of
comparing them.

.. table:: Figures of run make_converge (sign-off report) against run make_release3

   ==================================  ==========================================  ==========================================
   Figure                              ``make_converge``                           ``make_release3``
   ==================================  ==========================================  ==========================================
   setup, worst                        +0.249 ns (func and bist, fast)             +0.275 ns (func and bist, fast)
   setup, func at slow / typ / fast    +0.255 / +0.370 / +0.249 ns                 +0.353 / +0.409 / +0.275 ns
   hold, worst                         +0.053 ns (shift, func and bist, fast)      +0.095 ns (shift and func, fast)
   port skew, adc_clk, slow            0.434 ns (``bus_data[13]``); 1.101 ns in    0.407 ns (``bus_data[4]``); 1.083 ns in
                                       shift                                       shift
   clock pin slew, typical             66.1 ps                                     70.0 ps
   slew, capacitance, fanout           28 of 28 items                              28 of 28 items
   static IR drop, full load           4.67 mV (0.389%) VDD, 3.70 mV (0.308%) VSS  4.66 mV (0.389%) VDD, 3.69 mV (0.308%) VSS
   power in sign-off                   119.6 mW                                    119.6 mW
   cell area                           924,125 um2                                 922,357 um2
   wire length                         2.57 m                                      2.55 m
   DRC, LVS                            clean (3 of 3, 26 of 26 items)              clean (3 of 3, 26 of 26 items)
   coverage                            99.5% of lines, 99.0% of branches           the same
   mutants                             26 of 30, 14 of 20                          the same
   ==================================  ==========================================  ==========================================

Setup and hold margins are smaller than those of release 1.0 but positive
in every mode and corner; the last rounds no longer thin chains or size for
setup on a database that starts negative.

Project's scripts
-----------------

``make signoff`` ran the project's scripts on the database after the sign-off
command, and all passed (build/flow/signoff_all/summary.txt of the run). The
workload power table, the IR map and the pad map that they wrote are
runs/power_workloads.rst, runs/ir_map.png and runs/pad_map.png (the pad map
is byte-identical to that of run ``make_release3``).

.. table:: Project's scripts on the database of run make_converge

   ====================  =======  ===================================================================
   Script                Minutes  Result
   ====================  =======  ===================================================================
   scan_shift            2.4      8 chains of 672 to 673 flops (5,381) shift, load, capture and unload
                                  exactly
   bist_netlist          4.9      clean BIST_RESULT 0x100; a stuck bit in ``bank_ram2`` gives exactly
                                  bit 5 (0x120); the chip bench's BIST run passes
   four_state            0.0      every control output is 0 or 1 from cycle 3 to cycle 400
   power_workloads       4.1      idle 4.7% and partial 53.3% of 59.146 mW standard-cell power at full
                                  load (runs/power_workloads.rst)
   gating_share          0.1      97.0% of 5,381 flip-flops behind a clock gate
   ir_map                1.7      VDD 0.50% and VSS 0.61% of 1.2 V at 74.6 mW; 0.62% and 0.76% at 1.25
                                  times full load, against 2% per rail (runs/ir_map.png)
   pad_map               0.1      the pad ring matches the plan's pad map (runs/pad_map.png)
   check_floorplan       0.0      pass
   ====================  =======  ===================================================================

Release bars
------------

In the same clone, once the recorded sign-off had written runs/signoff.csv,
``signoff run signoff/ofdr_chip.toml -D flow=build/flow --release -j 6``
ran from 12:42 to 13:19, beside the project's scripts, and printed
``SIGNOFF PASS ofdr_chip: 29 passed; not applicable: lock, frozen, rebuilt,
levels, faults``. Its record check (20 of 20 items) compared its figures with
those that the recorded run had just written, which are the committed
runs/signoff.csv.

Hand-off views
--------------

After ``make signoff`` had ended, ``make handoff NUM_CORES=8`` wrote the 12
views (307,405,621 bytes) from the run's database and sealed GDS, and ``make
check-views`` read every one back and printed ``check_views: PASS, 12 views
read back`` (runs/handoff_views.rst).
