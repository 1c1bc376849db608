Run make_chan: make signoff with a wire channel east of the banks
=================================================================

Run ``make_chan`` is ``make signoff`` from a fresh clone of commit 1c6734e
(branch ``east-channel``) with an empty ``HOME``, on 8 threads, from 14:37
to 18:29 UTC. The commit is release 1.1's flow with one change:
``flow/floorplan.py`` stands the bank block 60 um west of the core's east
edge with a soft blockage over the channel (trial ``ch60``,
runs/flow_convergence.rst). It is not adopted: sign-off failed on one clock
buffer's fanout and the project's floorplan check failed on one root gate.
Release 1.1 (run ``make_converge``) stays the signed-off design.

``runs/make_chan_routed.png`` shows its final database (written by
``scripts/layout_picture.py``): the bank block stands clear of the core's
east edge, and the channel carries vertical wires.

Databases
---------

Up to the clock tree and from the routed flow database on, the run's
databases equal those of trial ``ch60`` (``3_place`` cd182a35, ``4_cts``
c964072d, ``6_final`` 0f8865ac, md5). Only the global route database
differs (f24e636e against b6e8c774), with the same log line for line but
for times, and with the same instances, places and connections by the
dump script of run ``cts_diff``; the cause was not looked into.

Verdict
-------

``signoff run --record`` ended ``SIGNOFF FAIL ofdr_chip (not signed off):
27 passed; failed: electrical``. Every timing, clock, routing, DRC, LVS and
IR item passed. The nine failed items are one pin seen in each mode and
corner:

::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__091516_/X 16 (at most 8)

The clock tree step built the tree of gated clock ``_091516_`` with a root
buffer (``sg13g2_buf_16``) that drives the sixteen buffers of its fourth
level directly, and nothing after the tree changed it. Release 1.1's tree
had no such buffer. Liberty's fanout limit of 8 binds clock nets too, and
``CTS_CLUSTER_SIZE`` (8) limits only the leaves; the root levels rest on
``CTS_BUF_DISTANCE`` (100 um), which added no level here. A check after the
tree that splits any clock buffer over eight loads was not built.

Of the project's scripts, the scan shift, BIST, four-state, workload power,
clock-gating, IR map and pad map scripts passed, and the floorplan check
failed on the framer's root gate, 65.5 um from the core centre against 60
(the same miss as CI run ``ci9``; trial ``chf`` holds the gates FIRM).

Figures against release 1.1
---------------------------

.. table:: Run make_chan against run make_converge (sign-off report and project's scripts)

   ===========================================  ==================  ==================
   Figure                                       ``make_converge``   ``make_chan``
   ===========================================  ==================  ==================
   setup worst                                  +0.249 ns (fast)    +0.266 ns (slow)
   setup at slow, typical                       +0.255, +0.370 ns   +0.266, +0.559 ns
   hold worst (fast)                            +0.053 ns           +0.012 ns
   port skew, adc_clk, slow                     0.434 ns            0.354 ns
   port skew in shift, slow                     1.101 ns            1.126 ns
   clock pin slew, typical                      66.1 ps             62.2 ps
   cell area                                    924,125 um2         920,630 um2
   wire                                         2.57 m              2.45 m
   IR drop (sign-off)                           0.389%              0.392%
   IR map, VDD and VSS                          0.50%, 0.61%        0.44%, 0.33%
   partial and idle load                        53.3%, 4.7%         53.3%, 4.8%
   clock-gating share                           97.0%               97.0%
   electrical                                   28 of 28            19 of 28
   ===========================================  ==================  ==================

.. table:: ECO rounds (round logs; setup and hold at each round's start)

   ===================  ==============================  ==============================
   Round                ``make_converge``               ``make_chan``
   ===================  ==============================  ==============================
   ``slow_func``        setup -0.38 ns; 581 cells       setup -0.02 ns; 518 cells
   ``slow_shift``       240 cells                       236 cells
   ``fast_func``        hold -0.11 ns; 815 cells        hold -0.07 ns; 861 cells
   ``fast_shift``       198 cells                       245 cells
   ``slow_nets``        699 cells; 130 setup            659 cells; 440 setup
                        endpoints on placement          endpoints on placement
                        estimates                       estimates
   ``fast_nets``        291 cells                       168 cells
   ``slow_fix``         290 cells                       307 cells
   ``fast_fix``         57 cells                        104 cells
   ``fast_shift_last``  2 cells                         42 cells
   ===================  ==============================  ==============================

The channel takes the setup class out of the first round (-0.02 ns at its
start), but the hold rounds do the same work as before, and ``slow_nets``,
which times on placement estimates, finds more setup endpoints, since the
estimates now read pessimistic (-0.454 ns on the routed flow database of
``ch60``, against -0.025 ns extracted). The flow took 37 minutes to the
routed database and the rounds 2 h 16 min (17:30 for the final report).

What it would take
------------------

To adopt the channel: hold the root gates FIRM on the site grid (trial
``chf``), keep every clock buffer at eight loads or fewer after the tree,
and run a clean ``make signoff`` of both. Neither fix was run through the
rounds and sign-off in this run.

Both fixes were then run through a clean ``make signoff``: run
``make_adopt2`` (runs/make_adopt.rst) passed, and is release 1.2.
