#!/bin/bash
# Convergence trial (runs c7a and c7b, runs/flow_convergence.rst)
#
# usage: flow/trials/converge/run.sh FLOW_WORK TRIAL_WORK
# FLOW_WORK is the build/flow folder of a make signoff run. Its clock tree
# database is copied to TRIAL_WORK, which then takes global route with the
# layer values of flow/layer_rc.tcl and the setup repair of flow/grt_repair.tcl,
# detailed route, fill and the final report (c7a), and the first four ECO
# rounds of flow/eco.mk (c7b), all on 6 threads; with ROUNDS=0 in the
# environment it stops after the final report. Run from the repository
# root. The trial's settings were given on the command line of the stock
# flow; flow/config.mk has since taken them over, so they now repeat it.
set -eu
SRC=$1; W=$2; P=$(pwd); T=$P/flow/trials/converge; THREADS=6
SUB=results/ihp-sg13g2/ofdr_chip/base
mkdir -p $W/$SUB $W/logs/ihp-sg13g2/ofdr_chip/base $W/reports/ihp-sg13g2/ofdr_chip/base $W/objects/ihp-sg13g2/ofdr_chip
cp -a $SRC/$SUB/{4_cts.odb,4_cts.sdc,3_place.sdc,3_place.odb,1_synth.sdc,2_floorplan.sdc,clock_period.txt,1_2_yosys.v} $W/$SUB/
cp -a $SRC/objects/ihp-sg13g2/ofdr_chip/base $W/objects/ihp-sg13g2/ofdr_chip/
ORFS="make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$P/flow/config.mk WORK_HOME=$W PROJECT_ROOT=$P NUM_CORES=$THREADS
  VERILOG_FILES=$(sed "s|^|$P/|" rtl/files.f | tr '\n' ' ')
  PRE_GLOBAL_ROUTE_TCL=$P/flow/pre_grt.tcl LAYER_PARASITICS_FILE=$P/flow/layer_rc.tcl SKIP_INCREMENTAL_REPAIR=0
  GRT_SETUP_MARGIN=0.2"
for step in do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report; do
  echo "$step $(date -u +%T)"
  $ORFS $step > $W/trial_$step.log 2>&1
done

# The first four rounds, as flow/eco.mk runs them
if [ "${ROUNDS:-4}" = 0 ]; then echo "done $(date -u +%T)"; exit 0; fi
B=$W/$SUB; E=$W/results/ihp-sg13g2/ofdr_chip/eco; ER=$W/reports/ihp-sg13g2/ofdr_chip/eco
mkdir -p $E $ER
round() { # name, input, output, corner, SDC, design step
  local scale=1.12; [ $4 = fast ] && scale=0.88
  echo "$1 $(date -u +%T)"
  EXTRACT_ODB=$2 EXTRACT_SPEF=$E/$1.spef EXTRACT_CAP_SCALE=$scale \
    openroad -exit -no_init -threads $THREADS flow/extract.tcl > $ER/extract_$1.log 2>&1
  ECO_ROUND=$1 ECO_IN=$2 ECO_OUT=$3 ECO_CORNER=$4 ECO_SDC=$5 ECO_DESIGN=$6 ECO_SPEF=$E/$1.spef ECO_SWAP="" \
    ECO_REPORTS=$ER ECO_HOLD_MARGIN=0.1 ECO_SETUP_MARGIN=0.2 PROJECT_ROOT=$P \
    DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
    FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
    openroad -exit -no_init -threads $THREADS flow/eco.tcl > $ER/eco_$1.log 2>&1
}
round slow_func $B/6_final.odb $E/slow_func.odb slow $P/flow/eco.sdc 1
round slow_shift $E/slow_func.odb $E/slow_shift.odb slow $P/constraints/shift.sdc 0
round fast_func $E/slow_shift.odb $E/fast_func.odb fast $P/flow/eco.sdc 0
round fast_shift $E/fast_func.odb $E/fast_shift.odb fast $P/constraints/shift.sdc 0
echo "done $(date -u +%T)"
