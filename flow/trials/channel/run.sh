#!/bin/bash
# Floorplan trial: a routing channel east of the corrector banks
# (run ch60, runs/flow_convergence.rst)
#
# usage: [FIRM=1] [STEPS=...] flow/trials/channel/run.sh FLOW_WORK TRIAL_WORK [CHANNEL_UM]
# FLOW_WORK is the build/flow folder of a make signoff run; its synthesis
# results are copied to TRIAL_WORK. A copy of flow/ in TRIAL_WORK/flow gets
# a floorplan.py whose bank pairs stand CHANNEL_UM (60) west of the core's
# east edge, with a soft blockage over the channel, and the stock flow runs
# floorplan, placement, clock tree, global route, detailed route, fill and
# the final report with that copy as FLOW_DIR, on 8 threads (THREADS) like make
# signoff. The repository's own flow files are not changed. Run from the
# repository root.
set -eu
SRC=$1; W=$2; CH=${3:-60}; P=$(pwd); THREADS=${THREADS:-8}
SUB=results/ihp-sg13g2/ofdr_chip/base
mkdir -p $W/$SUB $W/logs/ihp-sg13g2/ofdr_chip/base $W/reports/ihp-sg13g2/ofdr_chip/base $W/objects/ihp-sg13g2/ofdr_chip
cp -a $SRC/$SUB/{1_synth.odb,1_synth.sdc,1_2_yosys.v,1_2_yosys.sdc,clock_period.txt} $W/$SUB/
cp -a $SRC/objects/ihp-sg13g2/ofdr_chip/base $W/objects/ihp-sg13g2/ofdr_chip/
rm -f $W/objects/ihp-sg13g2/ofdr_chip/base/macro_placement.tcl $W/objects/ihp-sg13g2/ofdr_chip/base/macro_query.odb
rm -rf $W/flow; cp -a $P/flow $W/flow
F=$W/flow/floorplan.py
# Bank pairs CH um west of the east edge
python3 - "$F" "$CH" <<'PY'
import sys
path, ch = sys.argv[1], sys.argv[2]
src = open(path).read()
old = "    east_x = math.floor((width - bank_w) / site_width) * site_width\n"
new = f"    east_x = math.floor((width - bank_w - {ch}) / site_width) * site_width\n"
assert src.count(old) == 1, "floorplan.py: east_x line not found"
src = src.replace(old, new)
old = "        # Keep cells out of the narrow channels between facing macros\n"
new = ("        # Trial: keep cells out of the channel east of the bank pairs\n"
       "        east = max(boxes[r][2] for r in ('bank_ram1', 'bank_ram3'))\n"
       "        low = min(boxes[r][1] for r in ('bank_ram1', 'bank_ram3'))\n"
       "        high = max(boxes[r][3] for r in ('bank_ram1', 'bank_ram3'))\n"
       "        box = ' '.join(str(round(v * dbu)) for v in (east, low, x0 + width, high))\n"
       "        out.write(f'[odb::dbBlockage_create [ord::get_db_block] {box}] setSoft\\n')\n"
       "        print(f'floorplan: trial channel of {x0 + width - east:.1f} um east of the banks')\n\n" + old)
assert src.count(old) == 1, "floorplan.py: channel comment not found"
src = src.replace(old, new)
open(path, "w").write(src)
PY
# With FIRM=1, the root gates are also snapped to the site and row grid and
# held FIRM, so that legalisation leaves them at the core centre (run chf;
# run ch60 left the framer's gate 65.5 um from it, over the floorplan
# check's 60 um). With STEPS, only the listed flow steps run.
if [ "${FIRM:-0}" = 1 ]; then
python3 - "$W/flow/root_gates.tcl" <<'PY'
import sys
path = sys.argv[1]
src = open(path).read()
old = """  $gate setLocation $x $y
  $gate setPlacementStatus PLACED"""
new = """  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM"""
assert src.count(old) == 1, "root_gates.tcl: gate placement lines not found"
open(path, "w").write(src.replace(old, new))
PY
fi
ORFS="make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$W/flow/config.mk FLOW_DIR=$W/flow WORK_HOME=$W PROJECT_ROOT=$P NUM_CORES=$THREADS
  VERILOG_FILES=$(sed "s|^|$P/|" rtl/files.f | tr '\n' ' ')"
for step in ${STEPS:-do-floorplan do-place do-cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report}; do
  echo "$step $(date -u +%T)"
  $ORFS $step > $W/trial_$step.log 2>&1
done
echo "done $(date -u +%T)"
