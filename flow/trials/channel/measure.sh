#!/bin/bash
# Measure a routed flow database as run c7a was measured (runs/flow_convergence.rst)
#
# usage: flow/trials/channel/measure.sh TRIAL_WORK
# Extracts TRIAL_WORK's 6_final.odb at the slow corner (capacitance times
# 1.12, flow/extract.tcl), times it on that SPEF and on placement estimates
# (flow/trials/converge/estimate_gap.tcl), and counts routed nets longer
# than their half-perimeter (flow/trials/converge/route_stats.py). From the
# repository root; 4 threads.
set -eu
P=$(pwd); W=$(cd $1 && pwd); B=$W/results/ihp-sg13g2/ofdr_chip/base; M=$W/measure; mkdir -p $M
EXTRACT_ODB=$B/6_final.odb EXTRACT_SPEF=$M/6_final_slow.spef EXTRACT_CAP_SCALE=1.12 \
  openroad -exit -no_init -threads 4 flow/extract.tcl > $M/extract.log 2>&1
GAP_ODB=$B/6_final.odb GAP_SPEF=$M/6_final_slow.spef GAP_OUT=$M/gap.txt GAP_N=20 PROJECT_ROOT=$P \
  openroad -exit -no_init -threads 4 flow/trials/converge/estimate_gap.tcl > $M/gap.log 2>&1
python3 flow/trials/converge/route_stats.py detours $B/6_final.def 300 > $M/detours.txt
head -4 $M/gap.txt; head -6 $M/detours.txt
