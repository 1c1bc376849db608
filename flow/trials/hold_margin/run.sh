#!/bin/bash
# Hold trial: the clock tree step repairs hold to the rounds' margin
# (run hm10, runs/flow_convergence.rst)
#
# usage: flow/trials/hold_margin/run.sh FLOW_WORK TRIAL_WORK [MARGIN_NS]
# FLOW_WORK is the build/flow folder of a make signoff run. Its placed
# database is copied to TRIAL_WORK, and the stock flow runs the clock tree
# step with HOLD_SLACK_MARGIN = MARGIN_NS (0.1, the margin of the rounds'
# hold repair, ECO_HOLD_MARGIN in flow/eco.mk) in place of 0.03, then global
# route, detailed route, fill and the final report, and the nine rounds of
# flow/eco.mk, all on 6 threads. The repository's files are not changed.
# Run from the repository root.
set -eu
SRC=$1; W=$2; HM=${3:-0.1}; P=$(pwd); THREADS=6
SUB=results/ihp-sg13g2/ofdr_chip/base
mkdir -p $W/$SUB $W/logs/ihp-sg13g2/ofdr_chip/base $W/reports/ihp-sg13g2/ofdr_chip/base $W/objects/ihp-sg13g2/ofdr_chip
cp -a $SRC/$SUB/{3_place.odb,3_place.sdc,1_synth.sdc,2_floorplan.sdc,clock_period.txt,1_2_yosys.v} $W/$SUB/
cp -a $SRC/objects/ihp-sg13g2/ofdr_chip/base $W/objects/ihp-sg13g2/ofdr_chip/
ORFS="make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$P/flow/config.mk WORK_HOME=$W PROJECT_ROOT=$P NUM_CORES=$THREADS
  VERILOG_FILES=$(sed "s|^|$P/|" rtl/files.f | tr '\n' ' ') HOLD_SLACK_MARGIN=$HM"
for step in do-cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; do
  echo "$step $(date -u +%T)"
  $ORFS $step > $W/trial_$step.log 2>&1
done

# The nine rounds and the final report, as make signoff runs them
touch $W/settings.stamp
echo "eco $(date -u +%T)"
make eco FLOW_WORK=$W NUM_CORES=$THREADS > $W/trial_eco.log 2>&1
echo "done $(date -u +%T)"
