#!/bin/bash
# Global and detailed route of a run's clock tree database with the layer values of this trial
# Usage: flow/trials/rc_corner/route_trial.sh RUN_FLOW_WORK TRIAL_WORK [THREADS]
set -eu
cd "$(dirname "$0")/../../.."
source_work=$(realpath "$1")
work=$(realpath -m "$2")
threads=${3:-4}
results=results/ihp-sg13g2/ofdr_chip/base

# Start from the run's clock tree database
mkdir -p "$work/$results"
cp "$source_work/$results"/{4_cts.odb,4_cts.sdc,3_place.sdc,2_floorplan.sdc,1_2_yosys.sdc,clock_period.txt} "$work/$results/"

# Route with the corner-scaled layer values
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$work"
      PROJECT_ROOT="$PWD" NUM_CORES="$threads" TAPEOUT_FLOW=1
      LAYER_PARASITICS_FILE="$PWD/flow/layer_rc_corner.tcl")
"${orfs[@]}" do-5_1_grt > "$work/grt.log" 2>&1
"${orfs[@]}" do-5_2_route > "$work/route.log" 2>&1
echo "route_trial: routed database $work/$results/5_2_route.odb"
