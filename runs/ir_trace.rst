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
  technology LEF, which the script's session uses.
- Load. The sign-off command charges 61,620 instances with 64.29 mW in all
  on each net, 10.93 mW of it in the seven SRAMs and none in the pads,
  against 74.5 mW in the script. Its 119.6 mW power figure is therefore not
  the load of its IR check. Per milliwatt of that load the two agree on VDD
  (0.0726 mV/mW in sign-off, 0.0744 in the script), but not on VSS (0.0574
  against 0.098, 1.7 times).

What is open
------------

The VSS difference was not traced. Both solve the same grid with the same
layer values and, for VDD, give the same drop per milliwatt; what differs on
VSS alone and was not compared is how each spreads an instance's current
over its ground pins and how the sign-off command's conversion of the net's
pins into wires changes the VSS grid near the pads. Both read well under the
limit of 2% per rail at 1.25 times full load.
