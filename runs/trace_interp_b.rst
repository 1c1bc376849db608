Run trace_interp_b: the routed setup miss in interp_b
=====================================================

Run ``trace_interp_b`` traced the worst setup path of run ``make_adopt2``'s
routed flow database (``base/6_final.odb``, before any repair round) with
``scripts/trace_path.tcl`` on 3 threads. The path was timed at the slow
corner in functional mode (``constraints/func.sdc``), first on the SPEF that
the first repair round reads (``eco/slow_func.spef``, extracted from that
database at 1.12 times nominal capacitance), then on placement estimates of
the same database after ``flow/layer_rc.tcl``, and last on global-route
estimates after ``global_route`` on the routed database. There
``global_route`` printed no report, and the estimates equal the routed
lengths at the layer values (``_034531_``: 0.1470 pF against 0.1469 pF from
the script's own sum). The last model therefore shows a detour that routing
keeps as the repair after global route sees it. The path's nets, and the cells removed since,
were followed back through ``base/3_place.odb``, ``base/4_cts.odb`` and
``base/5_1_grt.odb``.

::

   TRACE_ODB=$B/base/6_final.odb TRACE_SPEF=$B/eco/slow_func.spef \
   TRACE_ENDPOINTS='u_core.u_interp_b.g_step[1].part_low[*]*/D' \
   TRACE_HISTORY="$B/base/3_place.odb $B/base/4_cts.odb $B/base/5_1_grt.odb" \
   TRACE_REPORT=trace_interp_b.rpt PROJECT_ROOT=$PWD \
     openroad -exit -no_init -threads 3 scripts/trace_path.tcl

Here ``$B`` is ``build/flow/results/ihp-sg13g2/ofdr_chip`` of the run. The
script stops with an error when a file cannot be read or a pattern matches
no pin or port. Both cases were tried on this database.

Result
------

The worst path runs from ``u_interp_b.sub[2][3]`` to
``u_interp_b.g_step[1].part_low[22]`` through 24 cells. It has -1.164 ns of
slack on the extracted parasitics and +3.878 ns on placement estimates.
On placement estimates other start points are worse for the same end
points (the worst, ``u_resample_gen.inst_frac[2]``, reaches
``part_low[23]`` at +2.605 ns), so the end points read 3.6 to 3.9 ns apart
and the path itself 5.04 ns apart. On the routes at the layer values the
path has +0.372 ns, so 3.51 ns of the gap comes from the length of the
routes and 1.54 ns from the capacitance per micron.

.. table:: End points below +1 ns (slack in ns)

   ============================  =========  =========  =====  ============
   End point                     Extracted  Estimated  Gap    Layer values
   ============================  =========  =========  =====  ============
   ``part_low[18]``              -0.034     +3.703     3.737  +1.148
   ``part_low[19]``              -0.148     +3.450     3.597  +0.860
   ``part_low[20]``              -0.362     +3.232     3.594  +0.399
   ``part_low[22]``              -1.164     +2.748     3.912  +0.290
   ``part_low[23]``              -1.056     +2.605     3.661  -0.001
   ``part_low[25]``              +0.229     +3.509     3.281  +0.266
   ============================  =========  =========  =====  ============

Five of the path's 24 nets carry the gap. Each crosses the row of
``u_align_ram``, whose macro spans the core from its west edge (x = 368 um)
to x = 1,071 um between y = 627 and 765 um. The macro's view obstructs
Metal1 to Metal4, and Metal5 above it runs east to west only, so a net
between cells north and south of it cannot cross it. Four of the nets go
round its east end (their wires reach x = 1,078 to 1,110 um), and
``_034531_`` goes round its west end on Metal4 at x = 362.7 um, outside the
core's edge.

.. table:: The five detoured nets (lengths in um, capacitance in pF, delays in ns)

   ==========================  =====  ======  ======  ==================================  =====  =====  =====  =====  =====  =====
   Net (driver)                Loads  HPWL    Routed  By layer (Metal2, 3, 4, 5)          Cap x  Cap e  Cap l  Drv x  Drv e  Slew x
   ==========================  =====  ======  ======  ==================================  =====  =====  =====  =====  =====  =====
   ``operand[9]`` (sdfrbpq_1)  2      227.2   807.5   9, 97, 193, 508                     0.194  0.039  0.140  1.181  0.516  1.259
   ``_015555_`` (nand2_1)      3      182.8   690.8   26, 329, 152, 184                   0.156  0.032  0.112  1.837  0.496  1.637
   ``net20719`` (buf_8)        2      205.4   709.0   142, 118, 40, 408                   0.153  0.036  0.118  0.227  0.186  0.195
   ``_016037_`` (a21oi_2)      2      186.0   763.7   115, 39, 71, 539                    0.187  0.032  0.131  0.983  0.227  1.275
   ``_034531_`` (xnor2_1)      1      274.6   895.1   55, 369, 160, 310                   0.195  0.048  0.147  1.919  0.560  2.513
   ==========================  =====  ======  ======  ==================================  =====  =====  =====  =====  =====  =====

In the table, x is the extracted SPEF, e the placement estimate and l the
routed length at ``flow/layer_rc.tcl``'s values per layer. Cap is the wire
capacitance, Drv the delay of the driving cell and Slew the slew at the
path's load. The table comes from the script's net table, which lists all 24
nets with these columns and their estimated wire delay and slew. The nets
are routed 3.3 to 4.1 times their half-perimeter with 12 to 26 vias each.
Their wire delays are small (0.069 to 0.081 ns extracted, 0.010 to 0.016 ns
estimated). The loss is in the drivers. Three of them are size-1 cells
loaded with 0.17 to 0.20 pF in all, and the driver and wire delay of the
five stages add up to 4.42 ns more on the extraction than on the estimates.
The cells after them take another 0.41 ns, mostly from the slow input slews
(``_105955_`` 0.460 against 0.284 ns, ``_119049_`` 0.557 against 0.386 ns),
and the end point's setup time grows from 0.509 to 0.727 ns at a D slew of
2.513 ns. The clock tree makes no difference (+0.012 ns net of launch,
capture and pessimism removal). The other 19 nets are 4 to 65 um long with
detour ratios of 0.77 to 1.51.

Cause
-----

Placement split ``u_interp_b`` across ``u_align_ram``. Of its named cells
west of x = 1,071 um, 468 lie south of the macro and 52 north of it
(``3_place.odb``), and this path crosses the macro's row five times. Global
placement and the placement estimates see the half-perimeter (183 to
275 um), which is cheap, and never the detour that the macro forces.

The repair after global route saw the miss and stopped short of it. Its
log (``5_1_grt.log``, columns left out) opens at -2.672 ns on the same end
points and ends at +0.004 ns against its 0.2 ns margin:

::

   [INFO RSZ-0094] Found 177 endpoints with setup violations.
          0* | ... |   -2.672 | ... | u_core.u_interp_b.g_step\[1\].part_low\[23\]$_DFFE_PP_/D
      final | ... |    0.004 | ... | u_core.u_interp_b.g_step\[1\].part_low\[23\]$_DFFE_PP_/D
   [INFO RSZ-0059] Removed 1 buffers.
   [INFO RSZ-0040] Inserted 3 buffers.
   [INFO RSZ-0051] Resized 3 instances: 3 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.

On this path it put ``rebuffer20720`` (sg13g2_buf_8) on ``_015969_``, which
moved the 709 um detour to ``net20719``, sized ``_106435_`` up from a21oi_1
to a21oi_2 and swapped the inputs of ``_106367_``. The buffer it removed,
``hold15688`` (a delay cell on ``core_scan_en`` at x = 1,661 um), is not on
this path. It left the register ``sub[2][3]``, ``_105953_`` (nand2_1) and
``_125679_`` (xnor2_1) at size 1 on routes of 691 to 895 um. The routes at
the layer values still read ``part_low[23]`` at -0.001 ns, close to the
repair's last figure, so detailed routing kept the detours that the global
route had found.

What the repair did not see is the capacitance per micron. Its estimates
take ``flow/layer_rc.tcl``'s values, which were fitted to the nominal
extraction, while the slow SPEF carries 1.12 times nominal capacitance. On
these five routed nets the extraction is 1.30 to 1.43 times the layer
values, or 1.16 to 1.27 times once the corner's 1.12 is taken out. That
costs the path 1.54 ns. The drivers of ``_015555_``, ``_016037_`` and
``_034531_``, for example, take 1.837, 0.983 and 1.919 ns on the extraction
against 1.371, 0.582 and 1.493 ns at the layer values.

The repair rounds on the routed database closed the path. In the
signed-off database ``u_interp_b`` has +0.130 ns at the slow corner, the
design's worst setup slack (run ``compare_base_adopt2``).

Release 1.3
-----------

The miss recurs on release 1.3's routed flow database (run ``make_r13c``,
``base/6_final.odb``, timed on its own slow extraction at 1.12 times nominal),
but smaller: ``part_low[22]`` has -0.009 ns, against +2.739 ns on placement
estimates and +0.432 ns on the routes at the layer values. The path now
starts at ``u_interp_b.sub[2][7]`` and crosses the row of ``u_align_ram`` on
five nets again:

.. table:: The five detoured nets of release 1.3 (lengths in um, capacitance in pF, delays in ns)

   ==========================================  ======  ======  ==========================  =====  =====  =====  =====  =====
   Net (driver)                                HPWL    Routed  By layer (Metal2, 3, 4, 5)  Cap x  Cap e  Cap l  Drv x  Drv e
   ==========================================  ======  ======  ==========================  =====  =====  =====  =====  =====
   ``operand[13]`` (sdfrbpq_1)                 219.5   771.2   28, 308, 158, 277           0.196  0.038  0.128  \-     \-
   ``net14140`` (buf_1)                        229.0   868.9   31, 335, 195, 307           0.148  0.041  0.143  0.932  0.472
   ``net22041`` (buf_8, added at global route)  199.6   762.6   7, 14, 182, 560             0.173  0.035  0.135  0.245  0.190
   ``_016037_`` (a21oi_2)                      186.0   771.0   155, 156, 38, 422           0.148  0.032  0.128  0.610  0.227
   ``_034531_`` (xnor2_1)                      276.0   889.8   2, 367, 214, 306            0.153  0.048  0.148  1.554  0.574
   ==========================================  ======  ======  ==========================  =====  =====  =====  =====  =====

The repair after global route opened at -3.163 ns on ``part_low[23]`` and
stopped at +0.033 ns, short of its 0.2 ns margin (RSZ-0062), after 9 sizings,
3 buffers and 5 pin swaps. Detailed routing kept the detours, and the
0.44 ns between the routes at the layer values and the extraction is again
capacitance per micron that the layer values leave out, most of it the slow
corner's factor of 1.12.

Trial ``rc_corner`` (runs/rc_corner.rst) takes that factor into the layer
values at each corner. On release 1.3's own clock tree database it routed
``part_low[22]`` at +1.00 ns and the worst ``adc_clk`` end point at
+0.73 ns, against -0.009 ns without it. It is not in release 1.3, whose
clean run had passed the route before the trace.

Not checked
-----------

- The flow's own global routes (before detailed routing) were not read
  back. The layer-value model above uses the detailed routes, and only
  its agreement with the repair's last figure suggests that the global
  routes had the same detours.
- Why the layer values fall 16 to 27% short on these nets at nominal
  capacitance was not checked. Coupling to neighbours on Metal3 is one
  candidate.
- Other units were not searched for nets that cross ``u_align_ram`` or the
  bank macros.
- Via resistance is the flow's extraction as the repair round reads it,
  not sign-off's.
- The session found 491 drivers without parasitics
  (``report_parasitic_annotation``). They are not on this path, and what
  they are was not checked.
