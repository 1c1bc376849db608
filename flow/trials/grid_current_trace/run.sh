#!/bin/bash
# Ground grid cases of the grid current trace
# Usage, from the repository root: run.sh R12_ODB R13_ODB (both read only)
set -eu
r12=$1
r13=$2
here=$(cd "$(dirname "$0")" && pwd)
out=build/pin_model
mkdir -p "$out"

# Solve each case on one thread, three at a time
solve() {
  echo "run: $1"
  TRACE_ODB=$2 TRACE_OUT=$out/$1 TRACE_DETACH=$3 TRACE_AS_WIRES=$4 TRACE_MW=54 \
    openroad -no_splash -exit -threads 1 "$here/pin_model.tcl" > "$out/$1.log" 2>&1
  grep -q "pin_model: done" "$out/$1.log" || { echo "run: FAIL, $1, see $out/$1.log"; return 1; }
}
solve adopt2 "$r12" "" "" &
first=$!
solve r13d_as_is "$r13" "" "" &
second=$!
solve r13d_no_decap "$r13" "sg13g2_decap_*" "" &
third=$!
wait $first
wait $second
wait $third
solve r13d_decap_wires "$r13" "sg13g2_decap_*" 1

# Read the branches near the worst point
python3 "$here/near_point.py" "$out"/{adopt2,r13d_as_is,r13d_no_decap,r13d_decap_wires}/VSS.current.csv
