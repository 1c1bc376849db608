#!/usr/bin/env bash
# Checks with a list of used spare cells
# Usage: tests/spares_used.sh FINAL.odb WORK
# FINAL.odb is release 1.3's final database with its 6_final.v beside it.
set -u
cd "$(dirname "$0")/.."
final=$(realpath "$1")
work=$(realpath -m "$2")
mkdir -p "$work"
status=0

# Expect a command to pass, or to fail with a given line in its output
expect_pass() {
  local what=$1 pattern=$2
  shift 2
  log="$work/$(echo "$what" | tr ' ' '_').log"
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -eq 0 ] && grep -q -- "$pattern" "$log"; then
    echo "spares_used: ok   $what passes ($pattern)"
  else
    echo "spares_used: MISS $what did not pass as expected (exit $code), see $log"
    status=1
  fi
}
expect_fail() {
  local what=$1 pattern=$2
  shift 2
  log="$work/$(echo "$what" | tr ' ' '_').log"
  "$@" > "$log" 2>&1
  local code=$?
  if [ $code -ne 0 ] && grep -q -- "$pattern" "$log"; then
    echo "spares_used: ok   $what fails ($pattern)"
  else
    echo "spares_used: MISS $what did not fail as expected (exit $code), see $log"
    status=1
  fi
}

# Expect one more line in the last command's output
expect_line() {
  if grep -q -- "$1" "$log"; then
    echo "spares_used: ok   and prints ($1)"
  else
    echo "spares_used: MISS no line ($1) in $log"
    status=1
  fi
}

# Release 1.3 as it stands
expect_pass "floorplan check on the final database" "check_floorplan: PASS" \
  python3 scripts/check_floorplan.py "$final"
expect_pass "gating share on the final database" "gating_share: PASS" \
  python3 scripts/gating_share.py "$final"
expect_pass "scan shift on the final database" "scan_shift: PASS" \
  python3 scripts/scan_shift.py --odb "$final" --out "$work/scan_final"

# Connect spare_c3_r5_dff into chain 1 between two offset_1 flops
# Chain 1 holds 673 flops against 672 on chain 2, so the spare makes the
# chains differ by two. The clock, reset and D come from STATUS[0].
echo "spares_used: writing $work/used_flop.odb"
cat > "$work/used_flop.tcl" <<'EOF'
read_db $::env(FINAL)
set block [ord::get_db_block]
set spare [$block findInst spare_c3_r5_dff]
set upstream [$block findInst {u_core.u_resample_gen.offset_1\[5\]$_SDFF_PP0_}]
set downstream [$block findInst {u_core.u_resample_gen.offset_1\[4\]$_SDFF_PP0_}]
set status [$block findInst {u_core.u_reg_file.status\[0\]$_DFF_PN0_}]
foreach inst [list $spare $upstream $downstream $status] {
  if {$inst eq "NULL"} {
    error "used_flop: an instance of the change is missing"
  }
}
set link [[$upstream findITerm Q] getNet]
if {[[$downstream findITerm SCD] getNet] ne $link} {
  error "used_flop: [$downstream getName] does not follow [$upstream getName] directly"
}

# Lift the spare's pins off its tie-low
set low [$block findNet spare_c3_r5_low]
$low setDoNotTouch 0
foreach pin {CLK RESET_B SCE SCD D} {
  [$spare findITerm $pin] disconnect
}
$low setDoNotTouch 1

# Wire the spare in
[$spare findITerm CLK] connect [[$status findITerm CLK] getNet]
[$spare findITerm RESET_B] connect [[$status findITerm RESET_B] getNet]
[$spare findITerm D] connect [[$status findITerm Q] getNet]
[$spare findITerm SCE] connect [[$downstream findITerm SCE] getNet]
[$spare findITerm SCD] connect $link
[$downstream findITerm SCD] disconnect
set scan [odb::dbNet_create $block eco_spare_scan]
[$spare findITerm Q] connect $scan
[$downstream findITerm SCD] connect $scan
puts "used_flop: [$spare getName] clocked by [[[$status findITerm CLK] getNet] getName], between [$upstream getName] and [$downstream getName]"
write_db $::env(OUT)
EOF
rm -f "$work/used_flop.odb"
FINAL="$final" OUT="$work/used_flop.odb" openroad -exit -no_init "$work/used_flop.tcl" > "$work/used_flop.log" 2>&1
if [ ! -f "$work/used_flop.odb" ]; then
  echo "spares_used: FAIL, could not write used_flop.odb, see $work/used_flop.log"
  exit 1
fi

# Write the lists: the true one and bad ones
list="$work/spares_used.csv"
printf 'instance,master,cluster,function\nspare_c3_r5_dff,sg13g2_sdfrbp_1,spare_c3_r5,STATUS[0] shadow\n' > "$list"
cp "$list" "$work/still_tied.csv"
echo 'spare_c3_r6_dff,sg13g2_sdfrbp_1,spare_c3_r6,STATUS[1] shadow' >> "$work/still_tied.csv"
printf 'instance,master,cluster,function\nspare_c3_r5_dff,sg13g2_mux2_1,spare_c3_r5,STATUS[0] shadow\n' > "$work/wrong_master.csv"
cp "$list" "$work/missing.csv"
echo 'spare_c99_r9_dff,sg13g2_sdfrbp_1,spare_c99_r9,STATUS[2] shadow' >> "$work/missing.csv"
printf 'spare_c3_r5_dff,sg13g2_sdfrbp_1,spare_c3_r5,STATUS[0] shadow\n' > "$work/no_header.csv"
printf 'instance,master,cluster,function\n' > "$work/empty.csv"

# With the list the three checks pass
expect_pass "floorplan check with the list" "chains balanced within 4 flops (672 to 674)" \
  python3 scripts/check_floorplan.py "$work/used_flop.odb" --spares-used "$list"
expect_line "ok   every scan flop in a chain (5382 of 5382)"
expect_line "ok   every used spare present with its listed master and no longer tied"
expect_line "1 spare clusters partly used: spare_c3_r5 (dff)"
expect_pass "gating share with the list" "used spare spare_c3_r5_dff (STATUS\[0\] shadow), clock from adc_clk pad$" \
  python3 scripts/gating_share.py "$work/used_flop.odb" --spares-used "$list"
expect_line "ungated   109 in spares, clock from its cluster's tie-low"
expect_pass "scan shift with the list" "scan_shift: PASS" \
  python3 scripts/scan_shift.py --odb "$work/used_flop.odb" --out "$work/scan_used" --spares-used "$list"
expect_line "chain 1: 674 flops"

# Without it the floorplan check misses chain balance, flop count and ties
expect_fail "floorplan check without the list" "MISS every scan flop in a chain (5382 of 5381)" \
  python3 scripts/check_floorplan.py "$work/used_flop.odb"
expect_line "MISS chains balanced within one flop (672 to 674)"
expect_line "MISS spare inputs tied to their cluster's tie-low.*spare_c3_r5_dff/RESET_B not tied low"
expect_line "check_floorplan: FAIL, 3 misses"
expect_fail "scan shift without the list" "the chains hold 5382 flops against 5381 scan flops" \
  python3 scripts/scan_shift.py --odb "$work/used_flop.odb" --out "$work/scan_unlisted"

# The gating share passes without the list, counting the flop among the spares
# STATUS[0] is on the ungated clock, so the spare adds no gated flop.
expect_pass "gating share without the list" "ungated     1 in spares, clock from adc_clk pad" \
  python3 scripts/gating_share.py "$work/used_flop.odb"

# Bad lists fail every check
for bad in still_tied wrong_master missing; do
  case $bad in
    still_tied) pattern="spare_c3_r6_dff is still tied" ;;
    wrong_master) pattern="spare_c3_r5_dff is a sg13g2_sdfrbp_1, listed as sg13g2_mux2_1" ;;
    missing) pattern="spare_c99_r9_dff is not in the design" ;;
  esac
  expect_fail "floorplan check on $bad" "$pattern" \
    python3 scripts/check_floorplan.py "$work/used_flop.odb" --spares-used "$work/$bad.csv"
  expect_fail "gating share on $bad" "$pattern" \
    python3 scripts/gating_share.py "$work/used_flop.odb" --spares-used "$work/$bad.csv"
  expect_fail "scan shift on $bad" "$pattern" \
    python3 scripts/scan_shift.py --odb "$work/used_flop.odb" --out "$work/scan_$bad" --spares-used "$work/$bad.csv"
done
expect_fail "floorplan check on a list without its header" "does not begin with the header" \
  python3 scripts/check_floorplan.py "$work/used_flop.odb" --spares-used "$work/no_header.csv"

# Break the two items that a routed database checks in place of positions
echo "spares_used: writing $work/routed_faults.odb"
cat > "$work/routed_faults.tcl" <<'EOF'
read_db $::env(FINAL)
set block [ord::get_db_block]
[$block findNet spare_c0_r0_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match u_core.u_clk_rst.u_gate_front.enable* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst rename u_core.u_clk_rst.front_enable_moved
  }
}
write_db $::env(OUT)
EOF
rm -f "$work/routed_faults.odb"
FINAL="$final" OUT="$work/routed_faults.odb" openroad -exit -no_init "$work/routed_faults.tcl" > "$work/routed_faults.log" 2>&1
expect_fail "floorplan check on a routed database with faults" \
  "MISS every root gate has its enable register (u_core.u_clk_rst.u_gate_front (no enable register))" \
  python3 scripts/check_floorplan.py "$work/routed_faults.odb"
expect_line "spare_c0_r0_low dont_touch False"

# A list that leaves out the used flop fails the gating share
expect_fail "gating share on an empty list" "1 spare flip-flops are clocked from outside their cluster but not listed as used" \
  python3 scripts/gating_share.py "$work/used_flop.odb" --spares-used "$work/empty.csv"

if [ $status -ne 0 ]; then
  echo "spares_used: FAIL"
  exit 1
fi
echo "spares_used: PASS"
