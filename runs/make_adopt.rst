Run make_adopt2: make signoff with the channel, firm root gates and a clock fanout cap
=====================================================================================

Run ``make_adopt2`` is ``make signoff`` from a fresh clone of commit b0f753a
with an empty ``HOME``, on 8 threads, from 19:18 to 22:41 UTC
(3 h 23 min wall time, with run ``make_adopt`` beside it until 22:34). It
ended ``SIGNOFF PASS ofdr_chip: 28 passed``, and every one of the project's
scripts passed on its database. It is release 1.2.

The commit is release 1.1's design and flow with three changes:

- ``flow/floorplan.py`` stands the bank block 60 um west of the core's east
  edge, with a soft blockage over the channel (trial ``ch60``, run
  ``make_chan``; runs/flow_convergence.rst, runs/make_chan.rst).
- ``flow/root_gates.tcl`` snaps the fifteen root gates to the site and row
  grid and holds them FIRM through placement, so that legalisation leaves
  them at the core centre. ``flow/release_cells.tcl`` places them again
  before the clock tree, as release 1.1 had them there.
- ``flow/clock_fanout.tcl``, run by the tree step right after the leaves are
  split, splits the loads of any clock net with more than eight of them by
  halves along the longer side of their spread, under buffers of the
  driver's cell at each group's centre.

``runs/routed.png`` (``scripts/layout_picture.py``) shows its final
database.

Run make_adopt
--------------

Run ``make_adopt`` (commit 28288b3) was the same without the release before
the tree: the root gates stayed FIRM through the clock tree. The two runs
were started eight minutes apart on the same machine. Its first round
started from hold -1.49 ns and setup -0.25 ns, and its rounds changed more
cells (727 and 1,227 in ``slow_func`` and ``fast_func``, against 514 and
921). It was stopped on purpose during its last round, once run
``make_adopt2`` had passed, to free its threads for the release checks. It
has no sign-off result.

Checks on the changes
---------------------

- **Clock fanout.** The tree step printed:

  ::

     clock fanout: clknet_0__091516_ drives 16 loads from clkbuf_0__091516_ (sg13g2_buf_16)
     clock fanout: 2 buffers on 1 clock nets over 8 loads

  This is the net that failed run ``make_chan``. Sign-off's electrical
  check passed 28 of 28 items, fanout among them, in every mode and corner.
  On trial ``chf``'s clock tree database, which lacks the step, a count of
  input pins per clock net found that net at 16; on trial ``cf``'s, the
  same tree step with the new script, it found none over 8.
- **Root gates.** ``release_cells: 15 root gates freed for the tree``.
  ``scripts/check_floorplan.py`` passed on the placed database, including
  ``root gates within 60 um of the core centre``. CI run ``ci12`` (a clean
  clone of 28288b3, which places the same way) ended ``ci: 7 of 7 steps
  passed, 0 failed`` in 11 min 33 s.

Verdict
-------

::

   SIGNOFF PASS ofdr_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan_shift PASS, bist_netlist PASS, four_state PASS, power_workloads PASS,
   gating_share PASS, ir_map PASS, pad_map PASS, check_floorplan PASS

Figures against release 1.1
---------------------------

.. table:: Run make_adopt2 against runs make_converge and make_chan (sign-off report and the project's scripts)

   ===========================================  ==================  ==================  ==================
   Figure                                       ``make_converge``   ``make_chan``       ``make_adopt2``
   ===========================================  ==================  ==================  ==================
   setup worst                                  +0.249 ns (fast)    +0.266 ns (slow)    +0.130 ns (slow)
   setup at slow, typical, fast                 +0.255, +0.370,     +0.266, +0.559,     +0.130, +0.505,
                                                +0.249 ns           +0.381 ns           +0.318 ns
   hold worst (fast)                            +0.053 ns           +0.012 ns           +0.026 ns
   port skew, adc_clk, slow                     0.434 ns            0.354 ns            0.322 ns
   port skew in shift, slow                     1.101 ns            1.126 ns            1.129 ns
   clock pin slew, typical                      66.1 ps             62.2 ps             64.1 ps
   cell area                                    924,125 um2         920,630 um2         920,271 um2
   wire                                         2.57 m              2.45 m              2.44 m
   IR drop (sign-off), full load                0.389%              0.392%              0.383%
   IR map, VDD and VSS                          0.50%, 0.61%        0.44%, 0.33%        0.48%, 0.50%
   partial and idle load                        53.3%, 4.7%         53.3%, 4.8%         53.3%, 4.8%
   clock-gating share                           97.0%               97.0%               97.0%
   electrical                                   28 of 28            19 of 28            28 of 28
   ===========================================  ==================  ==================  ==================

Setup and hold are met with less room than in release 1.1: +0.130 ns
against +0.249 ns, and +0.026 ns against +0.053 ns. The specification asks
for no negative slack, with 0.3 ns of setup and 0.05 ns of hold uncertainty
already in the constraints. Which paths set the two worst figures was not
compared between the runs.

Routed flow database
--------------------

``flow/trials/channel/measure.sh`` (4 threads) measured the routed flow
database before any round, as for trial ``ch60``:

::

   routed: setup worst -1.164 ns, tns -2.76 ns, failing setup endpoints 5
   routed: hold worst 0.091 ns, failing hold endpoints 0
   routed: pins over their slew limit 34, over their capacitance limit 16 (pads' own pins not counted)
   placement estimate: setup worst -0.457 ns, failing setup endpoints 2
   signal nets routed over 300 um: 1187
     longer than their half-perimeter by over 1000 um: 2

The five setup misses all end on ``u_interp_b.g_step[1].part_low[18..23]``
from ``u_interp_b.sub[2][3]``; on them the extraction reads 3.6 to 3.9 ns
less than the placement estimate. The route's longest detours are three
nets of the placement buffers (``net14402``: 2,445 um routed against a
half-perimeter of 1,231 um, 1,596 um of it on Metal5). Whether these are the
nets of that path was not checked. Nets over 1,000 um longer than their
half-perimeter fell from 32 (release 1.1) to 2.

ECO rounds
----------

.. table:: ECO rounds (round logs; setup and hold at each round's start, before the port clock step)

   ===================  ==============================  ==============================
   Round                ``make_converge``               ``make_adopt2``
   ===================  ==============================  ==============================
   ``slow_func``        setup -0.38 ns; 581 cells       setup -1.16 ns; 514 cells
   ``slow_shift``       240 cells                       265 cells
   ``fast_func``        hold -0.11 ns; 815 cells        hold -0.08 ns; 921 cells
   ``fast_shift``       198 cells                       198 cells
   ``slow_nets``        699 cells                       500 cells
   ``fast_nets``        291 cells                       57 cells
   ``slow_fix``         290 cells                       206 cells
   ``fast_fix``         57 cells                        16 cells
   ``fast_shift_last``  2 cells                         41 cells
   all rounds           3,173 cells                     2,718 cells
   ===================  ==============================  ==============================

The rounds ran from 19:50 to 21:44, beside run ``make_adopt``. The hold
rounds at the fast corner do the same work as before, and the first slow
round starts from a setup miss of its own (above), so the rounds still fix
classes, as in runs ``make_converge`` and ``make_chan``.

Release bars and hand-off
-------------------------

In the same clone, after the recorded sign-off, ``signoff run --release -j 6``
printed ``SIGNOFF PASS ofdr_chip: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults`` (record 20 of 20) at 23:01. ``make handoff``
wrote the 12 views (305,972,658 bytes) and ``make check-views`` printed
``check_views: PASS, 12 views read back``, with the ``out_clk`` arcs of the
inverted edges only, at 23:03.

``make compare-models`` on those views (run ``model_compare_adopt2``,
runs/model_compare.rst) passed: every port but ``rst_n`` within 0.045 ns of
flat timing at the slow corner, 0.031 ns at typical and 0.021 ns at fast,
without the derates.

What stays open
---------------

- The ECO runs nine rounds. The channel removed the detours round the bank
  block, but the fast corner's hold rounds are unchanged, and the routed
  flow database of this run starts the rounds with a setup miss on one
  interpolator path that placement read at +2.7 ns.
- The setup and hold margins are half those of release 1.1.
- Run ``make_adopt`` has no sign-off result, so holding the gates through
  the tree is compared only at the start of the rounds.
