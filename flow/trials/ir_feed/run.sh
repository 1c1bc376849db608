#!/bin/bash
# Run ir_trace (runs/ir_trace.rst): the IR grid of a make signoff run's final
# database with both feeds, from the repository root of that run's clone,
# after scripts/power_workloads.py has written build/power/full.saif and
# build/power/6_final.spef. 4 threads.
set -eu
R=$(pwd); P=$FLOW_HOME/platforms/ihp-sg13g2; W=${1:-build/ir_trace}
LIBS=$(python3 -c "import sys;sys.path.insert(0,'scripts');import power_workloads as p;print(' '.join(str(x) for x in p.liberty_files()))")
for v in edge pin; do
  mkdir -p $W/$v
  IRX=$v POWER_ODB=$R/build/flow/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb POWER_LIBS="$LIBS" POWER_SDC=$R/constraints/func.sdc \
  POWER_PARASITICS=spef POWER_SPEF=$R/build/power/6_final.spef POWER_RCX_RULES=$P/IHP_rcx_patterns.rules POWER_PLATFORM=$P \
  POWER_WORK=$R/$W/$v POWER_SCOPE=TOP/ofdr_tb/dut IR_SAIF=$R/build/power/full.saif IR_VDD=1.2 IR_WORK=$R/$W/$v \
  openroad -threads 4 -no_init -exit $R/flow/trials/ir_feed/ir_grid_feed.tcl > $W/$v.log 2>&1
  echo "$v rc $?"; grep -h "Worstcase IR\|Percentage\|Total power\|^Net  \|irx:" $W/$v.log
done
