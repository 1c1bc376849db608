Run make_release2
=================

Run ``make_release2`` (``f4`` while it ran) is ``make signoff`` from a clone
of the repository with an empty ``HOME``, on 8 threads: the flow to GDS,
the eight ECO rounds, seal ring and fill, the sign-off command with
``--record`` and the project's own scripts. After it, in the same clone, the
sign-off command ran once more with the release bars, and ``make handoff``
and ``make check-views`` wrote and read back the hand-off views.

How it was run
--------------

The clone was made at commit f61612b. When the round ``fast_nets`` had
written its database and before the round ``slow_fix`` began, the run was
paused (SIGSTOP of its processes, 01:02 to 01:18 UTC) while trial ``t3g``
and run ``t6`` finished, and the clone was checked out at commit 3f987f3.
The files that differ between the two commits are read only by the round
``slow_fix`` (``flow/eco.tcl``'s branch for that round,
``flow/macro_outputs.tcl``, ``flow/port_ends.tcl``, and comments in
``flow/rebuffer_chains.tcl``, ``flow/setup_nets.tcl`` and
``flow/eco.mk``), besides the record ``runs/eco_fix.rst`` and the pending
list, which sign-off reads at its start. So the run is not, to the letter,
one ``make signoff`` from a clean checkout of one commit; what each stage
read is the content of commit 3f987f3.

What shows that a clean checkout gives the same layout:

- The flow's database (``base/6_final.odb``, md5 60389898) and the
  databases of the rounds ``slow_shift`` (d30921dc) and ``fast_nets``
  (d79a23f8) are byte-identical to those of run ``make_release``, which ran
  the same flow and rounds; run ``f3`` had found the same for the flow and
  the first two rounds from a clean clone.
- The databases of ``slow_fix`` (6649b623) and of ``fast_fix``, the final
  one (``6_1_fill.odb``, 1b20b20d), are byte-identical to those of trial
  ``t3g``, which ran the scripts of ae03c5e (equal to 3f987f3's) on a copy
  of run ``make_release``'s ``fast_nets`` database (runs/eco_fix.rst).

Later commits change only documents, records, pictures, ``runs/signoff.csv``
and comments in flow scripts.

.. table:: Stage times (wall clock, 8 threads; other runs shared the machine)

   ==========================================  ===============  =======
   Stage                                       UTC              Minutes
   ==========================================  ===============  =======
   flow to the routed database                 22:33 to 23:16   43
   ``slow_func``, ``slow_shift``               23:16 to 23:49   33
   ``fast_func``, ``fast_shift``               23:49 to 00:34   45
   ``slow_nets``, ``fast_nets``                00:34 to 01:02   28
   paused                                      01:02 to 01:18   16
   ``slow_fix``, ``fast_fix``                  01:18 to 01:52   34
   final report, GDS, seal ring and fill       01:52 to 02:01   9
   ``signoff run --record``                    02:01 to 02:44   43
   project's scripts                           02:44 to 02:57   13
   ==========================================  ===============  =======

Sign-off
--------

``signoff run --record`` (from ``make signoff``) ended ``SIGNOFF PASS
ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record``. ``lock`` had no locked copy to compare against on this machine;
``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing listed for this
design; ``record`` wrote the 18 figures to runs/signoff.csv instead of
comparing them.

.. table:: Figures, run ``make_release`` against run ``make_release2``

   ==================================  ==========================  ==========================
   Figure                              ``make_release``            ``make_release2``
   ==================================  ==========================  ==========================
   setup, worst                        -1.238 ns (func, slow)      +0.275 ns (func, fast)
   setup, func at slow / typ / fast    -1.238 / +0.052 / +0.093    +0.353 / +0.409 / +0.275
   output setup, slow                  -0.015 ns (``out_data[9]``) met
   hold, worst                         +0.048 ns (func, slow)      +0.095 ns (shift, fast)
   SRAM input slew, slow               1 pin over                  met
   capacitance, slow                   2 pins over                 met
   port skew, adc_clk, slow            0.4997 ns                   0.407 ns
   clock pin slew, typical             70.0 ps                     70.0 ps
   static IR drop, full load           0.39% VDD, 0.31% VSS        0.389% VDD, 0.308% VSS
   power in sign-off                   119.66 mW                   119.6 mW
   cell area                           921,100 um2                 922,357 um2
   wire length                         2.60 m                      2.55 m
   DRC, LVS                            clean                       clean
   mutants                             26 of 30, 14 of 20          26 of 30, 14 of 20
   ==================================  ==========================  ==========================

The project's scripts, run by ``make signoff`` on the database, all passed
(build/flow/signoff_all/summary.txt of the run):

.. table:: Project's scripts on the database of run ``make_release2``

   ====================  =======  ===================================================================
   Script                Minutes  Result
   ====================  =======  ===================================================================
   scan_shift            2.7      8 chains of 672 to 673 flops (5,381) shift, load, capture and unload
                                  exactly
   bist_netlist          5.0      clean BIST_RESULT 0x100; a stuck bit in ``bank_ram2`` gives exactly
                                  bit 5; the chip bench's BIST run passes
   four_state            0.0      every control output is 0 or 1 from cycle 3 to cycle 400
   power_workloads       4.0      idle 4.7% and partial 53.3% of 59.110 mW standard-cell power at full
                                  load (runs/power_workloads.rst)
   gating_share          0.0      97.0% of 5,381 flip-flops behind a clock gate
   ir_map                1.8      VDD 0.46% and VSS 0.61% of 1.2 V at 74.5 mW; 0.58% and 0.76% at 1.25
                                  times full load, against 2% per rail (runs/ir_map.png)
   pad_map               0.1      the pad ring matches the plan's pad map (runs/pad_map.png)
   check_floorplan       0.0      pass
   ====================  =======  ===================================================================

Release bars
------------

In the same clone, after the recorded sign-off had written runs/signoff.csv,
``signoff run signoff/ofdr_chip.toml -D flow=build/flow --release -j 6``
ran from 02:44 to about 03:20 and printed ``SIGNOFF PASS ofdr_chip: 29
passed; not applicable: lock, frozen, rebuilt, levels, faults``. Its record
check (20 of 20 items) compared its figures with those that the recorded
run had just written. The hand-off views were written and read back in the
same clone (runs/handoff_views.rst).

Release 1.0 is not marked: the run was paused and moved one commit forward
before round ``slow_fix``, so it is not one ``make signoff`` from a clean
checkout of the release commit, which the release asks for.
Run ``make_release3`` (runs/make_release3.rst) is that clean run, of commit
0987851; its databases are byte-identical to this run's, and release 1.0
was marked from it.
