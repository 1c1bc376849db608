Flow convergence: detours around the corrector banks
=====================================================

The ECO of the signed-off flow needs eight rounds, and its setup repair on
the routed database built chains of ``rebuffer`` cells (runs/eco_fix.rst).
This record finds why the stages before routing do not see what routing
does, and tries a fix in the stage where routing is first known. The runs
below used the flow of commit 0987851 and the databases of run
``make_release2``; the fix is not in the flow that ``make signoff`` runs.

Runs
----

``c7_gap``
   ``estimate_gap.tcl`` (in ``flow/trials/converge/``, as are the other
   files named here) on run ``make_release2``'s routed flow database
   (``base/6_final.odb``, before any ECO round), slow corner,
   ``constraints/func.sdc``: timing on the round ``slow_func``'s SPEF
   (extracted at 1.12 times nominal capacitance), then on placement
   estimates of the same database. ``grt_view.tcl`` timed the flow's
   ``5_1_grt.odb`` after a new global route, first on placement estimates
   and then on global-route estimates with the platform's layer values.
   ``route_stats.py`` compared each routed net's length with its
   half-perimeter (``6_final.def``) and fitted each layer's capacitance and
   resistance per micron against the nominal ``6_final.spef``.

``c7a``
   From run ``make_release2``'s clock tree database (``base/4_cts.odb``),
   6 threads: global route with the repair after it switched on, estimates
   by layer from the fit (``layer_rc.tcl``), design repair and setup repair
   only, with a setup margin of 0.2 ns (``grt_repair.tcl``);
   then detailed route, fill and the final report, as the flow runs them.
   Measured as ``c7_gap``.

``c7b``
   The first four ECO rounds of ``flow/eco.mk`` (``slow_func``,
   ``slow_shift``, ``fast_func``, ``fast_shift``) on ``c7a``'s routed
   database, 6 threads, with the scripts of commit 0987851.

Cause
-----

On the routed flow database, placement estimates put the worst setup
endpoint at -0.020 ns and the extraction at -5.242 ns. The worst path,
``u_lsq_estimator.out_m_first`` to ``u_sweep_corrector.residual_1[27]``, has
two nets of 0.50 and 0.46 pF extracted, each with two or three loads;
placement estimates put the second, ``_090606_``, at 0.08 pF. It runs from a
driver at (1,766, 1,871) above ``bank_ram1`` to two loads at (1,761, 1,444)
below it: its half-perimeter is 434 um, and its route is 2,207 um, west
along Metal5 for 690 um to x = 1,080, down on Metal4 between x = 940 and
1,009, west of and beside ``bank_ram0``, and east again on Metal5 for 725
um. The corrector banks reach the east edge of the core, their views
obstruct Metal1 to Metal4, and Metal5, the only routing layer left above
them, runs east to west; a net between logic north and south of a bank pair
must go round its west end, or through the 40 um channel between the two
banks of the pair, which is under a soft placement blockage.

Of the 1,314 signal nets routed over 300 um, 228 are over 500 um longer
than their half-perimeter and 73 over 1,000 um; most of the extra length
is on Metal5. Placement estimates, which take the half-perimeter's Steiner
tree, cannot see it. The global route does: on its estimates the same
database read -2.187 ns and 57 failing endpoints against 1 on placement
estimates. It still reads these nets low, because the platform's layer
values give Metal5 0.086 fF/um, while the fit over the routed nets gives
0.190 (table below).

.. table:: Capacitance and resistance per micron, platform values against the fit

   ======  ===============  ==========  ================  ===========
   Layer   Platform, fF/um  Fit, fF/um  Platform, ohm/um  Fit, ohm/um
   ======  ===============  ==========  ================  ===========
   Metal2  0.169            0.109       2.54              0.437
   Metal3  0.183            0.162       1.54              0.442
   Metal4  0.166            0.139       0.631             0.431
   Metal5  0.086            0.190       0.684             0.442
   ======  ===============  ==========  ================  ===========

The fit covers the 1,458 signal nets routed over 200 um; its median error
on a net's capacitance is 11.5% and its 90th percentile 30.3%. The same fit
on ``c7a``'s routing gave Metal5 0.179 fF/um and the other layers within
0.014 fF/um of the first. The resistance fit rests on the SPEF's resistor
sums and one value per via statement. The kit's typical interconnect
technology description (ITF, its CONDUCTOR entries) gives Metal2 to Metal5
0.088 ohm per square at a least width of 0.2 um, which is 0.44 ohm/um for a
least-width wire; the fit's 0.431 to 0.442 ohm/um lies within 2% of it,
where the platform's values lie 1.4 to 5.8 times above it.

Fix tried
---------

Run ``c7a`` repairs where the detours are first known. After the first
global route, on global-route estimates with the fitted layer values, design
repair found 60 slew, 62 capacitance and 33 fanout violations and inserted
168 buffers on 130 nets; setup repair then found 17 endpoints under the
0.2 ns margin and met it with 5 resized cells and 4 buffers. Hold is not
repaired there. The incremental global routes ended without overflow
(Metal2 30.8%, Metal3 23.0% of capacity), and detailed routing ended with
no violations.

.. table:: Routed flow database, slow corner, functional mode, before any ECO round

   =============================================  ========================  ==============
   Figure                                         ``make_release2``         ``c7a``
   =============================================  ========================  ==============
   setup worst, extracted                         -5.242 ns                 -0.383 ns
   setup total negative slack                     -97.72 ns                 -0.59 ns
   failing setup endpoints                        55                        4
   setup worst on placement estimates             -0.020 ns                 -0.013 ns
   setup worst on global-route estimates          -2.187 ns (platform RC)   not measured
   hold worst, failing endpoints                  -0.071 ns, 1              -0.020 ns, 2
   pins over their slew limit (pads left out)     272                       43
   pins over their capacitance limit              90                        24
   nets over 1,000 um longer than half-perimeter  73                        32
   global route, detailed route                   4.6, 18.3 min (8 thr.)    6.5, 29.8 min (6 thr.)
   =============================================  ========================  ==============

The four setup misses left on ``c7a`` are ``resample_gen.base_1[1]``
(-0.383 ns, from ``sweep_corrector.step[2]``), the output bus bit
``out_data[12]`` (-0.171 ns, a port path that the rounds' bus delay loop
sets), and two ``sweep_corrector`` endpoints within 0.04 ns.

ECO rounds on the new database
------------------------------

Run ``c7b`` ran the first four rounds on ``c7a``'s database (21, 15, 18
and 16 minutes on 6 threads). In ``slow_func`` the setup repair found 21
endpoints under its margin and met them with 4 resized cells and 5 buffers,
where the same round on run ``make_release2``'s database found 232, stalled
at -0.676 ns and strung 76 buffers (the chains that the round ``slow_fix``
now thins). Both databases after four rounds were then timed by the sign-off
command alone (final report of the round's database, ``signoff run
--only timing``, 6 threads); ``make_release2``'s is run ``base4``.

.. table:: Sign-off timing after the first four ECO rounds

   ========================  ============================================  ============================================
   Check                     ``base4`` (``make_release2``'s database)      ``c7b``
   ========================  ============================================  ============================================
   setup                     -1.147 ns, 5 endpoints                        met, worst +0.085 ns
                             (``out_m_first`` to ``residual_1[12]``)
   output hold, slow         -0.403 ns, 6 of 20 bits                       -0.236 ns, 9 of 20 bits (``out_data[8]``)
   slew, slow                17 pins; SRAM ``A_MEN`` 0.803 ns (0.595)      9 pins; ``_180479_/B`` 2.852 ns (2.507)
   capacitance, slow         19 pins; 391.7 fF (300)                       13 pins; 346 fF (300)
   capacitance, fast         6 pins; ``B_DOUT[22]`` 97.1 fF (64)           1 pin; ``A_DOUT[21]`` 68.5 fF (64)
   port skew, slow           0.514 ns (``x[0][78]``, a chain head)         0.596 ns (``bus_data[4]``)
   hold inside the core      met                                           met
   ========================  ============================================  ============================================

The repair after global route leaves the rounds four setup misses instead
of 55, which the first round meets without chains, and with that it takes
away the reason for the chain thinning of ``slow_fix``. The
misses left after four rounds are the same classes as before, of a similar
size: the output bus window, which the rounds' bus delay loop sets, nets and
SRAM pins over their slew or capacitance limit on the extraction, and the
port register clocks. The routed-nets rounds of flow/eco.mk are written for
them.

Runs ``c7c`` and ``c7d`` went on with the remaining rounds on ``c7b``'s
database: ``slow_nets`` and ``fast_nets`` (``c7c``), then ``slow_fix`` and
``fast_fix`` (``c7d``), each timed by the sign-off command as above.

.. table:: Sign-off timing after six and after eight rounds on the trial's database

   ========================  =====================================================  =====================================================
   Check                     ``c7c``, six rounds                                    ``c7d``, eight rounds
   ========================  =====================================================  =====================================================
   setup                     met, +0.032 ns                                         met, +0.170 ns
   output hold, slow         -0.005 ns, 1 of 20 bits (``out_data[14]``)             met
   hold in shift mode        -0.209 ns (slow), -0.196 (typ), -0.183 (fast):         -0.207, -0.196, -0.183 ns, the same two endpoints
                             ``scan_en`` to the SCE pins of ``spi_reset_sync``
   slew, slow                met                                                    6 pins; ``sweep_corrector.rate_1[11]`` 2.569 ns (2.507)
   capacitance, slow         1 pin; ``align_ram`` ``B_DOUT[19]`` 68.0 fF (64)       met
   port skew, slow           0.550 ns (``afe_cordic.x[0][78]``, a chain head)       met
   ========================  =====================================================  =====================================================

In ``c7d`` the round ``slow_fix`` found no chain of ``rebuffer`` cells to
thin and no net of a path under its setup margin, buffered five SRAM outputs
over 56 fF, and moved up the clock leaf of one chain head.

Two misses are new against the signed-off flow:

- The routed-nets round ``slow_nets`` buffered the ``scan_en`` net for slew
  (``load_slew21841``, ``sg13g2_buf_8``), after the last shift-mode round.
  ``scan_en`` then reaches the two ``spi_reset_sync`` flops at 0.73 ns
  against their clock at 0.97 ns (fast corner), and no later round times
  shift mode. The rounds' comment in flow/eco.mk that shift mode needs no
  round after ``fast_shift`` holds for the signed-off database only.
- The last rounds' buffers left six pins 0.06 ns over the slew limit at the
  slow corner, on ``sweep_corrector`` nets; this was not traced.

So the trial does what it was for, setup within 0.4 ns before the first
round, met after four rounds, and no chains, but the eight rounds written for the current database do not close
it: their order and their routed-nets step would have to be judged again
with it, which no run has done.

The tail of the rounds, judged again
------------------------------------

Run ``c7e`` ran the last rounds again on ``c7c``'s database (after
``fast_nets``), 6 threads, with the two changes that the flow now has
(flow/eco.tcl, flow/eco.mk):

- ``slow_fix`` counts a pin over 2.25 ns, 90% of the cells' slew limit of
  2.507 ns, as over the limit, as it already counted nets over 270 of
  300 fF. The pin that missed in ``c7d`` read under the limit in that round's
  own session and 2.569 ns at sign-off. With the margin the round buffered
  45 routed nets (against 14 in ``c7d``) and 3 SRAM inputs, and thinned no
  chain; it changed 290 cells and rerouted 428 nets.
- A last round, ``fast_shift_last``, repairs hold in shift mode at the fast
  corner after ``fast_fix``, since the routed-nets round's buffers had moved
  shift-mode hold after the last shift round. It started at -0.18 ns, found
  13 endpoints under its margin of 0.1 ns, added 2 cells and rerouted 4 nets.

The rounds took 20, 9 and 10 minutes. The sign-off command timed the result
(final report of the round's database, ``signoff run --only timing``,
6 threads) and every timing check passed:

.. table:: Sign-off timing after the changed tail (run c7e)

   ========================  ====================================================
   Check                     ``c7e``
   ========================  ====================================================
   slack                     57 of 57 items; setup +0.249 ns (fast), +0.255 ns
                             (slow), +0.370 ns (typical); hold +0.053 ns (fast)
   hold in shift mode        +0.202 (slow), +0.126 (typical), +0.053 ns (fast)
   electrical                28 of 28 items
   clocks                    21 of 21 items; clock pin slew 66.1 ps
   sdc, constrained,         33, 26 and 3 items, all passed
   exceptions
   ========================  ====================================================

``c7e`` rests on ``c7a`` to ``c7c``, which mixed the clock tree of an
8-thread run with 6 threads after it, so it shows that the changed tail
closes this database, not that a clean run closes. The flow now holds the
repair after global route, its layer values and the changed tail; the clean
run ``make_converge`` (runs/make_converge.rst) runs them from a fresh
checkout.

How the trial was run
---------------------

The files of the trial are in ``flow/trials/converge/``; ``run.sh`` takes
the ``build/flow`` folder of a ``make signoff`` run and repeats ``c7a`` and
``c7b`` (``ROUNDS=0`` stops after ``c7a``). Run ``c7a`` itself was started
from a copy of the repository whose ``flow/config.mk`` named the same
settings (``PRE_GLOBAL_ROUTE_TCL``, ``LAYER_PARASITICS_FILE``,
``SKIP_INCREMENTAL_REPAIR = 0``, ``GRT_SETUP_MARGIN = 0.2``); ``run.sh``
gives them on the stock flow's command line instead, so that the flow's own
configuration is unchanged. ``run.sh`` as committed, with ``ROUNDS=0`` on
run ``make_release2``'s ``build/flow`` folder, repeated ``c7a`` byte for
byte (``5_1_grt.odb`` 778eefec, ``5_2_route.odb`` 91aee392, ``6_final.odb``
dd1e70e9, md5). The shared opening of ``estimate_gap.tcl`` and
``grt_view.tcl`` was moved into ``session.tcl`` after the runs; the new
``estimate_gap.tcl`` gave the same report on ``c7a``'s database. Runs ``c7c`` and ``c7d`` and the
sign-off timing runs used a copy of ``run.sh``'s round loop and the same
commands. The comparison runs ``base4`` and ``c7_gap`` read the databases of
run ``make_release2``, which equal those of run ``make_release3``.

Trial ch60: a wire channel east of the banks
--------------------------------------------

The detours have one cause: the corrector banks reach the core's east edge,
and only Metal5, which runs east to west, crosses them, so every net
between logic north and south of the bank block goes round its west end.
Run ``ch60`` (``flow/trials/channel/run.sh``, 8 threads, on run
``make_converge``'s synthesis) moved the bank block 60 um west of the
east edge (60.5 um after snapping to the site grid) and put a soft
blockage over the channel, with every other setting of the flow as it is,
and ran floorplan, placement, clock tree, global route with its repair,
detailed route, fill and the final report. ``flow/trials/channel/measure.sh``
then measured its routed database as run ``c7a`` was measured; on run
``make_converge``'s routed database, which equals ``c7a``'s, the same
script repeated every ``c7a`` figure.

.. table:: Routed flow database, slow corner, functional mode, before any ECO round

   =============================================  ==================  ==============
   Figure                                         ``make_converge``   ``ch60``
   =============================================  ==================  ==============
   setup worst, extracted                         -0.383 ns           -0.025 ns
   setup total negative slack                     -0.59 ns            -0.02 ns
   failing setup endpoints                        4                   1
   hold worst, failing endpoints                  -0.020 ns, 2        +0.068 ns, 0
   pins over their slew limit (pads left out)     43                  18
   pins over their capacitance limit              24                  16
   signal nets routed over 300 um                 1,351               1,183
   nets over 500 um longer than half-perimeter    184                 128
   nets over 1,000 um longer than half-perimeter  32                  6
   wire, detailed route                           2.60 m              2.43 m
   detailed route (8 threads)                     20.9 min            17.0 min
   =============================================  ==================  ==============

At global route the channel read worse, not better: the repair after it
started from -3.143 ns and 204 endpoints under its margin (-1.399 ns and 17
in run ``make_converge``) and ended at +0.005 ns where the other ended at
+0.252 ns, with fewer slew and capacitance repairs (19 and 11 against 60
and 62) and 82 buffers against 168. Extracted after detailed routing, the
database is the better one in every row of the table. The placement
estimate of the routed ``ch60`` database reads -0.454 ns, worse than the
extraction, where ``make_converge``'s read -0.013 ns against -0.383: with
the detours gone, the estimates are pessimistic rather than optimistic.

Run ``make_chan`` ran ``make signoff`` from a clean checkout of the
channel's commit (branch ``east-channel``); see runs/make_chan.rst.

The floorplan check fails on the channel's placement. ``make ci`` on a
clean clone of that commit (6 threads) ended ``ci: 6 of 7 steps passed, 1
failed``, and ``scripts/check_floorplan.py`` on run ``ch60``'s placed
database (8 threads) gives the same miss:

::

   check_floorplan: MISS root gates within 60 um of the core centre, enable registers within 50 um (u_core.u_clk_rst.u_gate_framer.u_gate.u_cell)

``flow/root_gates.tcl`` puts the fifteen root gates on a grid at the core
centre, 40 um apart, as PLACED cells, and the detailed placer then moved the
framer's gate 25.4 um east, to 65.5 um from the centre (run
``make_converge``: 40.1 um). Run ``chf`` (``FIRM=1 STEPS="do-floorplan
do-place" THREADS=6 flow/trials/channel/run.sh``) snaps each gate to the
site and row grid and holds it FIRM; its placed database passes every item
of the floorplan check (placed utilization 53.9%). The same script then took it
through the clock tree, global and detailed route and the final report
(``STEPS`` from ``do-cts``, 6 threads); the rounds were not run on it.
``measure.sh`` on its routed database read setup -0.258 ns (1 endpoint),
hold -0.368 ns at the slow corner with 34 failing endpoints, all on scan
data pins in ``u_lsq_estimator`` (``step_age[1][3]`` from
``u_hist_ram.b_compare``), 11 pins over their slew limit and 16 over their
capacitance limit, and 3 nets over 1,000 um longer than their
half-perimeter. The hold misses are of the kind the first slow round
repairs (1,440 endpoints under its margin in run ``make_converge``), but
they differ from run ``ch60`` (+0.068 ns), whose placement ran on 8
threads; which of the two changes moved them was not looked into. So the
channel needs the change in ``flow/root_gates.tcl`` as well before it can
be adopted, and a clean ``make signoff`` of both.

Trial hm10: hold repaired to the rounds' margin at the clock tree
-----------------------------------------------------------------

The rounds repair hold to 0.1 ns (``ECO_HOLD_MARGIN``), the clock tree step
to 0.03 ns (``HOLD_SLACK_MARGIN``), and the first fast round of run
``make_converge`` found 330 endpoints under 0.1 ns (worst -0.108 ns) and
changed 815 cells. Run ``hm10`` (``flow/trials/hold_margin/run.sh``, 6
threads) took run ``make_converge``'s placed database through the clock
tree step with ``HOLD_SLACK_MARGIN = 0.1``, global and detailed route and
the rounds. It was stopped during the reroute of the third round,
``fast_func``, to free its threads for run ``make_chan``.

.. table:: Hold margin 0.03 (run ``make_converge``) against 0.1 (run ``hm10``)

   ============================================  ==================  ==================
   Figure                                        0.03                0.1
   ============================================  ==================  ==================
   hold buffers after the clock tree step        932                 1,228
   setup after the repair at global route        +0.252 ns           +0.229 ns
   ``slow_func``: hold endpoints under 0.1 ns    1,440               342
   ``slow_func``: cells changed                  581                 455
   ``slow_shift``: cells changed                 240                 300
   ``fast_func``: worst hold at the start        -0.108 ns           -0.08 ns
   ``fast_func``: hold endpoints under 0.1 ns    330                 349
   ``fast_func``: cells changed                  815                 669
   ============================================  ==================  ==================

The margin at the clock tree takes most of the slow corner's hold work out
of the rounds, but not the fast corner's: the first fast round still finds
about 350 endpoints under its margin. The clock tree step repairs hold on
placement estimates with both corners loaded, and the fast-corner misses
of the routed database come from routing and from the slow rounds' own
changes, which it cannot see. The setting was therefore not adopted.

What is open
------------

- The fix is now in the flow that ``make signoff`` runs. Run
  ``make_converge``, from a clean checkout on 8 threads, repeated the
  trial's databases byte for byte and passed sign-off
  (runs/make_converge.rst).
- The ECO still needs nine rounds: the hold rounds, the port clocks and the
  SRAM inputs are classes that the flow before routing does not repair.
- The detours remained in release 1.1. A channel east of the banks
  removes most of them (trial ``ch60``), and its clean run ``make_chan``
  (runs/make_chan.rst) failed only on a clock buffer's fanout and on the
  floorplan check's root gate distance. Release 1.2 (run ``make_adopt2``,
  runs/make_adopt.rst) adds root gates held FIRM through placement and a
  cap of eight loads on clock nets after the tree, and passed sign-off
  with 2 nets over 1,000 um longer than their half-perimeter (32 in
  release 1.1). Its routed flow database still starts the rounds with a
  setup miss (-1.164 ns, five endpoints on one interpolator path that
  placement read at +2.7 ns), and the fast hold rounds do the same work.
- The placement estimates still read the detoured nets at their
  half-perimeter; the stages before global route repair on them as before.
- The comparison of ``c7a`` with ``make_release2`` mixes 6 and 8 threads
  after the clock tree; the flow repeats exactly only at one thread count.
