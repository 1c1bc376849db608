Run ir_trace: why the IR map and sign-off read the drop differently
===================================================================

On the database of run ``make_release3``, ``scripts/ir_map.py`` reads the
static drop at VDD 0.46% and VSS 0.61% of 1.2 V at 74.5 mW, and the sign-off
command VDD 0.389% and VSS 0.308% with a power figure of 119.6 mW. Per
power figure the script reads about twice the sign-off's drop on VDD and
three times on VSS. This run looked at the differences between the two.

What was run
------------

``flow/trials/ir_feed/run.sh`` in the clone of run ``make_release3``, 4
threads, on its final database with its own full-load activity and
extraction (``build/power``): the script's grid session once with its own
feed and once with a feed where the sign-off command puts it. The sign-off
command's own grid session (``build/flow/signoff_all/signoff/ir/VSS.tcl`` of
that run) was read for its feed, its layer values and the power that it
gives each instance.

Findings
--------

- Feed. The script feeds each net with a square as wide as the pad's supply
  pin at the pad's core edge; the sign-off command with the net's five
  top-level pin shapes, 70 um squares on TopMetal2 over the bond pads. Fed at
  those pin shapes, the script's session read VDD 7.73 mV (0.64%) and VSS
  8.76 mV (0.73%) at 74.5 mW, higher than with its own feed (5.54 and
  7.30 mV, which repeats the release run's map). So the feed does not
  explain the sign-off's lower figures.
- Layer values. The sign-off command sets each layer's sheet resistance
  and each via's resistance; its values equal those of the platform's
  technology LEF. This trace took the script's session to use the same
  values, which was wrong: its solver took the estimator's signal-wire
  values instead (Metal1 ten times the kit's, the vias a tenth), as run
  ``ir_trace_layers`` later showed (runs/ir_map_trace.rst).
- Load. The sign-off command charges 61,620 instances with 64.29 mW in all
  on each net, 10.93 mW of it in the seven SRAMs and none in the pads,
  against 74.5 mW in the script. Its 119.6 mW power figure is therefore not
  the load of its IR check. Per milliwatt of that load the two agree on VDD
  (0.0726 mV/mW in sign-off, 0.0744 in the script), but not on VSS (0.0574
  against 0.098, 1.7 times).

How the load is given (run ir_load)
-----------------------------------

Run ``ir_load`` (``flow/trials/ir_feed/load_map.tcl`` and
``load_swap.tcl``, 2 to 4 threads, on the final database of run
``make_converge`` with its full-load activity) compared the two loads
instance by instance and then gave the script's grid session each
instance's power directly, as the sign-off command's grid session does.

- ``load_map.tcl`` wrote each instance's power as the script's session
  charges it: 74.569 mW on 181,720 instances. The sign-off command's session
  (``ir/VSS.tcl`` of the run's sign-off report) gives 64.313 mW to 61,705
  instances. On the instances that both name, the script's powers are 1.10
  to 1.13 times sign-off's in every 500 um square of the core, and 0.703
  against 0.630 mW within 100 um of the worst VSS pin; the seven SRAMs take
  13.1 mW in the script and 10.9 mW in sign-off. So the two loads are spread
  alike, and the script's is about 12% higher.
- Both put the worst VSS drop on the same pin,
  ``u_core.u_lsq_estimator.u_step_product.sum[12]`` at (1050, 2363), with
  7.30 mV in the script against 3.70 mV in sign-off, but the mean VSS drop
  over all cell pins is 1.56 mV in the script and 2.82 mV in sign-off (VDD:
  1.92 against 3.99 mV). Sign-off's drop is the flatter, the script's the
  peakier.
- ``load_swap.tcl`` repeats the script's session, with the same feed, but
  reads no activity and gives each instance its power with
  ``psm::set_inst_power``. With the activity instead (control), it repeats
  the map: VDD 5.97 mV, VSS 7.30 mV. With the script's own per-instance
  powers (74.6 mW), it reads VDD 39.5 mV (3.29%) and VSS 25.9 mV (2.16%);
  with sign-off's (64.3 mW, the instances it leaves out taking their
  default activity, 85.8 mW in all) 39.2 and 25.4 mV; with the script's
  powers but none given to the SRAMs, 39.1 and 25.8 mV.

So the same grid and the same powers read over five times the drop when the
powers are given per instance rather than taken from the activity, in the
same session, and the SRAMs are not why. Node by node, the per-instance
drop is 2.8 to 5.1 times the activity drop (1st to 99th percentile, median
3.7 on both nets), which looks like more current in all, not current moved
elsewhere, although both sessions print a total power of 74.6 mW.

A hand estimate of the grid (flow/pdn.tcl) gives the order of the drop. At
full load the core draws 62 mA at 1.2 V over 1,504 x 2,105 um, or
1.96e-8 A per square micron. The TopMetal1 and TopMetal2 straps of each net,
6 um wide every 75.6 um (0.021 and 0.0145 ohm per square), make a mesh of
about 0.2 ohm per square, held at the core ring on all four sides; across
the short side of the core that drops J R a^2 / 8 = 1.96e-8 x 0.2 x 1,504^2
/ 8, about 1.1 mV. A Metal1 rail (0.44 um, 0.307 ohm/um) between Metal5
straps 75.6 um apart adds about 0.02 mV, and the via stack at each strap
(20 ohm a cut, 5.6 uA) a few tenths of a millivolt. With the pads and the
ring, a drop of a few millivolts is what the grid gives, as the sign-off
command (4.67 mV) and the activity reading (5.97 mV) say; 39.5 mV would need
about ten times the resistance. The estimate is rough (a uniform load, the
mesh as a sheet) and is no check of the drop. The two ways of giving the load
therefore do not give comparable figures, and a comparison per milliwatt
between the script and sign-off, as above, does not hold. Which of the two
ways the solver models correctly was not found: the solver's source was not
read, and no hand calculation of the grid was made.

What is open
------------

The VSS difference was not traced, and run ``ir_load`` shows that a
per-milliwatt comparison does not explain it: the solver reads five times
the drop in the script's session when the same powers are given per
instance, which is how the sign-off command gives them. Both solve the same grid with the same
layer values and, for VDD, give the same drop per milliwatt; what differs on
VSS alone and was not compared is how each spreads an instance's current
over its ground pins and how the sign-off command's conversion of the net's
pins into wires changes the VSS grid near the pads. The sign-off command
(0.389% and 0.308%) and the IR map (0.50% and 0.61%) both read well under
the limit of 2% per rail at 1.25 times full load, but the script's session
with the load given per instance reads 3.29% on VDD at full load, over the
limit. The hand estimate above sides with the lower figures, but until the
solver's two ways of taking the load are understood, the drop figures of
this project rest on the sign-off command's check, and the IR map is a
picture of where the drop lies, as it says.
