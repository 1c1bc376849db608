Run make_r13c: release 1.3
==========================

Release 1.3 adds spare cells, locked decap cells and a check of the grid's
current density to the layout of release 1.2, with the RTL, outline, macros
and pads unchanged (see the plan, Spare cells, decoupling capacitance and
grid current). Run ``make_r13c`` is ``make signoff`` from a clean checkout of
commit 2137500, which turns ``TAPEOUT_CELLS`` on, with an empty ``HOME``, on
8 threads. It ended ``SIGNOFF FAIL ofdr_chip (not signed off): 27 passed;
failed: electrical``, so release 1.3 is not signed off and release 1.2 stays
the signed-off release. Every other check passed, timing among them with
more room than release 1.2 at the slow corner.

Attempts
--------

Two clean runs stopped in placement before it:

- ``make_r13`` (commit 7620568) stopped at the placement check with 2,640
  spare supply pins on no net, such as ``spare_g1_mux2/VDD``. The spares were
  marked dont_touch before ``global_connect``, which skips dont_touch cells.
  Commit a3122fe joins the supplies first.
- ``make_r13b`` (commit e89dbf7) passed placement, but the CI placement of
  the same commit read the spread at 110.0 um (at 1413, 1262), because
  legalization moved the clusters by a few microns. It was stopped in the
  clock tree step, and commit 2a38696 (merged as 2137500) holds the spares
  FIRM on the site grid, after which a placement read 108.1 um.

Flow
----

``runs/make_r13c_routed.png`` (``scripts/layout_picture.py``) shows the
candidate's final database.

Flow
----

Placement added 110 spare clusters of 13 cells (108 on the grid, two beside
the macros), and the floorplan check read the farthest point of the cell area
at 108.1 um from a cluster. Before detailed routing ``flow/decap.tcl`` placed
and locked 63,396 decaps on 768,237 um2 and freed 30,773 in the repair
stripes:

::

   spares: 110 clusters of 13 cells, 1430 cells, 32 grid points without room, 2 clusters added beside macros
   decap: 63396 cells locked, 768237 um2, 30773 freed in the repair stripes

Detailed routing took 56 min against 15 min in run ``make_adopt2``. One net
kept an antenna violation through four repair loops, each a full pass of the
router, before a diode cleared it. The routed flow database reads -0.19 ns
setup at the slow corner, on the bus (``out_data[15]``, which the port clock
step of the repair rounds takes up), and -0.009 ns on ``adc_clk``, where the
interpolator path of release 1.2 recurs at a smaller size
(runs/trace_interp_b.rst). With the spares and decaps in, the flow database
passed the sign-off command's structure, equivalence, RTL, placement, grid,
antenna, DRC and LVS checks (run ``early13``) before the repair rounds ran.

Repair rounds
-------------

.. table:: Cells new, moved or resized, and nets rerouted, by round

   ===================  ===================  ===================
   Round                ``make_adopt2`` 1.2  ``make_r13c`` 1.3
   ===================  ===================  ===================
   ``slow_func``        514 / 835            806 / 1,241
   ``slow_shift``       265 / 414            387 / 610
   ``fast_func``        921 / 1,513          1,328 / 2,134
   ``fast_shift``       198 / 327            560 / 849
   ``slow_nets``        500 / 545            1,186 / 1,437
   ``fast_nets``        57 / 98              197 / 324
   ``slow_fix``         206 / 282            628 / 728
   ``fast_fix``         16 / 30              132 / 193
   ``fast_shift_last``  41 / 57              6 / 12
   total                2,718 / 4,101        5,230 / 7,528
   time                 1 h 53 min           3 h 55 min
   ===================  ===================  ===================

The rounds changed nearly twice the cells of release 1.2 and took twice as
long. Hold opened alike (slow_func: 306 hold end points against 330), but the
rounds kept finding hold end points: 413 at the start of ``slow_nets``
against 220, and 142 in ``fast_shift`` against 86. Each hold buffer must now
be legalized into the third of the free sites that the decap stripes leave,
often some way from the pin it delays, and the wire to it then adds delay
that the next round repairs. The cause was not traced further. The hold
repair's time per iteration was about the same as in release 1.2 (17.5
against 16 s in ``slow_func``), and a legalization of the whole design took
0.81 s with the decaps and 0.75 s without them, so the extra time is the
extra work, not slower steps.

Sign-off
--------

The electrical check found three SRAM pins over their Liberty limits at the
slow corner, in every mode:

::

   FAIL  electrical   22 of 28 items passed, 1237 s
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_bank_ram2.u_macro/A_ADDR[6] 0.6228 ns (at most 0.5952), u_core.u_bank_ram3.u_macro/A_DIN[13] 0.609 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_hist_ram.u_macro/B_DOUT[10] 66.04 fF (at most 64)

These are the classes that the last slow round guards with margins (SRAM
inputs over 0.45 ns and SRAM outputs over 56 fF are buffered), and all three
nets were as they are now when that round ended (``slow_fix.odb``):

- ``A_ADDR[6]`` of ``bank_ram2`` is driven by ``hold21573``, a
  ``sg13g2_dlygate4sd3_1`` that hold repair put on a net of 203 x 64 um.
- ``A_DIN[13]`` of ``bank_ram3`` is driven by ``place12759``, a
  ``sg13g2_buf_1`` on a net of 229 x 29 um with three loads. ``fast_fix``
  moved it by 4.3 um.
- ``B_DOUT[10]`` of ``hist_ram`` drives its register 289 um away.

The round read each of them inside its margin, so the margins did not bound
the round's estimate error here, as the open items of release 1.2 warned
(measured there on release 1.1 only). The fix at the cause is a second
extraction inside the last slow round, or a round after ``fast_fix`` that
checks the SRAM pins on a fresh extraction. Either needs a new clean run of
about five hours, which did not fit in the time left after this one.

.. table:: Release 1.2 and the release 1.3 candidate (sign-off figures unless named)

   ==========================================  =========================  =========================
   Figure                                      ``make_adopt2`` (1.2)      ``make_r13c`` (1.3)
   ==========================================  =========================  =========================
   verdict                                     SIGNOFF PASS, 28 passed    SIGNOFF FAIL, electrical
   setup, func slow / typ / fast (ns)          +0.130 / +0.505 / +0.318   +0.178 / +0.418 / +0.286
   hold, func slow / typ / fast (ns)           +0.136 / +0.120 / +0.026   +0.144 / +0.127 / +0.031
   hold, shift slow (ns)                       +0.251                     +0.204
   port skew in shift, clock pin slew          1.129 ns, 64.1 ps          1.149 ns, 53.3 ps
   wire                                        2.443 m                    2.498 m
   cell area (decaps not counted)              920,271 um2                944,970 um2
   repair rounds: cells changed, time          2,718, 1 h 53 min          5,230, 3 h 55 min
   static IR drop at full load (VDD)           4.60 mV (0.383%)           5.01 mV (0.417%)
   full-load power                             119.3 mW                   120.6 mW
   decaps (``make decap-amount``)              none                       63,396, 768,237 um2, 2.35 nF
   spare cells                                 none                       110 clusters, 1,430 cells
   grid current, worst part of the 105 C       Metal1 18% (run            Metal1 23%
   limit (``make grid-current``)               ``grid_current_adopt2``)
   gating share                                97.0%                      95.0% (110 spare flip-flops ungated)
   idle and partial load                       4.8% and 53.3%             4.7% and 53.4%
   hand-off views, model comparison            306 MB, 0.045 ns           309 MB, 0.046 ns
   ==========================================  =========================  =========================

The decap estimate is 5.26 times the 0.447 nF switched in one cycle at full
load on the core supply. It counts gate oxide only.

Worst paths
-----------

``scripts/compare_paths.py`` timed both signed-off databases on their
sign-off SPEF, one mode and corner a session (runs/compare_paths_r13.rst).
At the slow corner release 1.3 gains 0.048 ns of setup: the interpolator
path of release 1.2 closed at +0.212 ns, and the worst group is now
``u_lsq_estimator`` at +0.178 ns (release 1.2: +0.594 ns). The typical and
fast corners lose 0.088 and 0.033 ns, and the groups next to the banks lose
most at the slow corner (``u_bank_ram0`` -0.909 ns, ``u_bank_ram1``
-0.870 ns, ``u_mbist`` -1.536 ns), where the decaps leave the repair
buffers a third of the free sites. Hold gains 0.005 ns at the fast corner
and loses 0.047 ns in shift at the slow one. Against release 1.1 (+0.249 and
+0.053 ns) release 1.3 still has less room, which the paths of release 1.1
could not show, since its database was not kept.

Scripts
-------

On the run's database, ``make decap-amount`` found every decap LOCKED,
``make spare-table`` wrote runs/spare_cells.rst and runs/spare_cells.csv,
``make grid-current`` passed at 105 C (runs/grid_current_r13.rst), and the
hand-off views were written, read back (``check_views: PASS``) and compared
with flat timing (``compare_models: PASS``, largest difference 0.046 ns on
``out_data[7]`` hold at the slow corner). Every script that ``make
signoff`` runs after the sign-off command passed on the database: the scan
shift through the eight chains of 672 and 673 flip-flops with the spares
left out, the netlist BIST, the four-state simulation, the workload power
(idle 4.7%, partial 53.4%), the gating share (95.0%), the IR and pad maps
and the floorplan check. The IR map reads VDD at 0.93% against 0.48% on
release 1.2, while sign-off's drop rose only from 0.383% to 0.417%. Why the
map's VDD figure doubled was not traced, and the map stays a picture of
where the drop lies.

Not checked
-----------

- The release bars (``signoff run --release``) were not judged, since the
  sign-off run failed.
- The cause of the doubled repair work was not traced past the figures
  above.
- Trial ``rc_corner`` (runs/rc_corner.rst) was not run through the repair
  rounds.
