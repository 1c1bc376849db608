#!/bin/bash
# Each instance's power as the IR map charges it, for run ir_trace_load
# Run from the repository root with the name of a database copied to
# build/ir_trace (adopt2 or r13c) and its extraction in build/power.
set -eu
root=$(pwd)
name=$1
platform=$FLOW_HOME/platforms/ihp-sg13g2

# Find the typical libraries as the power scripts do
libraries=$(python3 -c "import sys; sys.path.insert(0, 'scripts'); import power_workloads as p; print(' '.join(str(x) for x in p.liberty_files()))")

# Write the instance powers
echo "load: $name"
PROJECT_ROOT=$root POWER_ODB=$root/build/ir_trace/$name.odb POWER_LIBS="$libraries" POWER_SDC=$root/constraints/func.sdc \
POWER_PARASITICS=extract POWER_SPEF= POWER_RCX_RULES=$platform/IHP_rcx_patterns.rules POWER_PLATFORM=$platform \
POWER_WORK=$root/build/power POWER_SCOPE=TOP/ofdr_tb/dut IR_SAIF=$root/build/ir_trace/$name.saif \
LOAD_OUT=$root/build/ir_trace/load_$name.txt \
  openroad -threads 2 -no_init -exit "$root/flow/trials/ir_feed/load_map.tcl" > "build/ir_trace/load_$name.log" 2>&1
tail -n 1 "build/ir_trace/load_$name.log"
