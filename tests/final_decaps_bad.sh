#!/usr/bin/env bash
# Bad-input runs of the final decap check
# Usage: tests/final_decaps_bad.sh FILLED.odb WORK
set -u
cd "$(dirname "$0")/.."
filled=$(realpath "$1")
work=$(realpath -m "$2")
mkdir -p "$work"
status=0

# Write a copy of the filled database with a probe net across a fill_8 gap
probe() {
  local name=$1 path=$2
  cat > "$work/$name.tcl" <<EOF
read_db $filled
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set metal1 [[\$block getTech] findLayer Metal1]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] getName] eq "sg13g2_fill_8"} {
    break
  }
}
set box [\$inst getBBox]
set left [expr {[\$box xMin] + \$dbu / 2}]
set right [expr {[\$box xMax] - \$dbu / 2}]
set middle [expr {([\$box yMin] + [\$box yMax]) / 2}]
puts "probe: [\$inst getName] at [\$box xMin] [\$box yMin]"
set net [odb::dbNet_create \$block decap_probe]
set wire [odb::dbWire_create \$net]
set encoder [odb::dbWireEncoder]
\$encoder begin \$wire
\$encoder newPath \$metal1 ROUTED
$path
\$encoder end
write_db $work/$name.odb
EOF
  openroad -exit -no_init "$work/$name.tcl" > "$work/$name.probe.log" 2>&1 \
    || { echo "final_decaps_bad: FAIL, could not write $name"; exit 1; }
}

# Run the decap script on a probe database
decaps() {
  local name=$1
  DECAP_IN=$work/$name.odb DECAP_OUT=$work/$name.out.odb \
    openroad -exit -no_init -threads 1 flow/final_decaps.tcl > "$work/$name.log" 2>&1
}

# A Metal1 wire across the gap removes the decaps it touches
echo "final_decaps_bad: probe wire across a gap"
probe wire '$encoder addPoint $left $middle
$encoder addPoint $right $middle'
decaps wire
code=$?
if [ $code -eq 0 ] && grep -qE "final_decaps: [1-9][0-9]* decaps removed, [1-9][0-9]* by routed Metal1" "$work/wire.log"; then
  echo "final_decaps_bad: ok   $(grep 'decaps removed' "$work/wire.log")"
else
  echo "final_decaps_bad: MISS the wire probe removed no decap (exit $code), see $work/wire.log"
  status=1
fi

# A router patch on Metal1 stops the script, since it cannot read one
echo "final_decaps_bad: probe patch on Metal1"
probe patch '$encoder addPoint $left $middle
$encoder addRect -100 -300 100 300'
decaps patch
code=$?
if [ $code -ne 0 ] && grep -q "router patch on Metal1" "$work/patch.log"; then
  echo "final_decaps_bad: ok   the patch probe stops the script"
else
  echo "final_decaps_bad: MISS the patch probe did not stop the script (exit $code), see $work/patch.log"
  status=1
fi

exit $status
