#!/usr/bin/env bash
# Bad-input runs of the checks that know the spare cells
# Usage: tests/spare_checks.sh PLACED.odb WORK
# Each check must fail on a database that breaks it, and the floorplan check
# must pass on the database as placed.
set -u
cd "$(dirname "$0")/.."
placed=$(realpath "$1")
work=$(realpath -m "$2")
mkdir -p "$work"
results=$(dirname "$placed")
status=0

# Write a copy of the placed database with one change
mutate() {
  local name=$1 change=$2
  cat > "$work/$name.tcl" <<EOF
read_db $placed
set block [ord::get_db_block]
$change
write_db $work/$name.odb
EOF
  openroad -exit -no_init "$work/$name.tcl" > "$work/$name.mutate.log" 2>&1 || { echo "spare_checks: FAIL, could not write $name"; exit 1; }
}

# Expect a command to fail with a given line in its output
expect_fail() {
  local what=$1 pattern=$2
  shift 2
  local log="$work/$(echo "$what" | tr ' ' '_').log"
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "spare_checks: ok   $what fails ($pattern)"
  else
    echo "spare_checks: MISS $what did not fail as expected (exit $code), see $log"
    status=1
  fi
}

# The database as placed passes
if TAPEOUT_FLOW=1 python3 scripts/check_floorplan.py "$placed" > "$work/as_placed.log" 2>&1; then
  echo "spare_checks: ok   floorplan check passes as placed"
else
  echo "spare_checks: MISS floorplan check fails as placed, see $work/as_placed.log"
  status=1
fi

# A spare flip-flop renamed out of the spares: an unclocked register
mutate stray_flop 'set inst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] spare_*_dff] 0]
[$block findInst $inst] rename u_core.stray_flop'
expect_fail "floorplan check on a stray flop" "MISS every scan flop in a chain" \
  env TAPEOUT_FLOW=1 python3 scripts/check_floorplan.py "$work/stray_flop.odb"
expect_fail "gating share on a stray flop" "outside the spare clusters have a tied clock" \
  python3 scripts/gating_share.py "$work/stray_flop.odb"
expect_fail "scan shift on a stray flop" "scan flops are on no chain" \
  python3 scripts/scan_shift.py --odb "$work/stray_flop.odb" --out "$work/scan"
cat > "$work/check_placed.tcl" <<EOF
set corner slow
source \$::env(PROJECT_ROOT)/flow/corner_libs.tcl
read_db $work/stray_flop.odb
source \$::env(PROJECT_ROOT)/flow/strict_sdc.tcl
read_sdc $results/3_place.sdc
source \$::env(PROJECT_ROOT)/flow/check_placed.tcl
EOF
expect_fail "placement check on a stray flop" "timing setup:.*u_core.stray_flop" \
  env ECO_CORNER=slow PROJECT_ROOT="$PWD" FLOW_DIR="$PWD/flow" REPORTS_DIR="$work" \
  openroad -exit -no_init "$work/check_placed.tcl"

# A cluster that lost a cell, and a gate without its dont_touch mark
mutate short_cluster 'set inst [$block findInst spare_c1_r1_xor2]
$inst setDoNotTouch 0
[$block findNet spare_c1_r1_low] setDoNotTouch 0
odb::dbInst_destroy $inst'
expect_fail "floorplan check on a short cluster" "MISS every spare cluster holds the kit" \
  env TAPEOUT_FLOW=1 python3 scripts/check_floorplan.py "$work/short_cluster.odb"
mutate touchable '[$block findInst spare_c2_r2_nand2] setDoNotTouch 0'
expect_fail "floorplan check on a gate without dont_touch" "dont_touch False" \
  env TAPEOUT_FLOW=1 python3 scripts/check_floorplan.py "$work/touchable.odb"

# A grid column of clusters removed
mutate sparse 'foreach inst [$block getInsts] {
  if {[string match spare_c4_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
  }
}'
expect_fail "floorplan check with a column of clusters missing" "MISS every point of the cell area within" \
  env TAPEOUT_FLOW=1 python3 scripts/check_floorplan.py "$work/sparse.odb"

if [ $status -ne 0 ]; then
  echo "spare_checks: FAIL"
  exit 1
fi
echo "spare_checks: PASS"
