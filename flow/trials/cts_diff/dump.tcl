# Text dump of a database for comparison (run cts_diff, runs/make_converge.rst)
# Env: DB (database), OUT (text file). Writes each layer's and via's stored
# resistance and capacitance, each instance (master, place, orientation,
# status) and each net (its pins and non-default rule); diff two dumps.
read_db $::env(DB)
set out [open $::env(OUT) w]
set tech [ord::get_db_tech]
foreach l [$tech getLayers] {
  puts $out "layer [$l getName] r [$l getResistance] c [$l getCapacitance] ec [$l getEdgeCapacitance]"
}
foreach v [$tech getVias] { puts $out "via [$v getName] r [$v getResistance]" }
set block [ord::get_db_block]
foreach i [$block getInsts] {
  lassign [$i getLocation] x y
  puts $out "inst [$i getName] [[$i getMaster] getName] $x $y [$i getOrient] [$i getPlacementStatus]"
}
foreach n [$block getNets] {
  set pins {}
  foreach it [$n getITerms] { lappend pins "[[$it getInst] getName]/[[$it getMTerm] getName]" }
  puts $out "net [$n getName] [lsort $pins] ndr [expr {[$n getNonDefaultRule] eq "NULL" ? "-" : [[$n getNonDefaultRule] getName]}]"
}
close $out
