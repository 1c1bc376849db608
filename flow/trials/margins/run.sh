#!/bin/bash
# Run eco_margins (runs/eco_margins.rst)
#
# usage: flow/trials/margins/run.sh RUN_CLONE OUT
# RUN_CLONE is the clone of a make signoff run, with its build folder;
# OUT a scratch folder. From the repository root. Extracts the final and the
# slow_fix databases, lists the pins near their limits on each SPEF and on
# sign-off's slow SPEF, runs the probe of the slow_fix round's own session
# on the fast_nets database (3 threads), and compares the lists.
set -eu
P=$(pwd); T=$P/flow/trials/margins; R=$(cd $1 && pwd); M=$2; mkdir -p $M
E=$R/build/flow/results/ihp-sg13g2/ofdr_chip/eco
S=$R/build/flow/signoff_all/signoff/parasitics/slow_1p08V_125C.spef
for db in 6_1_fill slow_fix; do
  EXTRACT_ODB=$E/$db.odb EXTRACT_SPEF=$M/${db}_ours_slow.spef EXTRACT_CAP_SCALE=1.12 \
    openroad -exit -no_init -threads 2 $R/flow/extract.tcl > $M/extract_$db.log 2>&1
done
view() { VIEW_ODB=$1 VIEW_SPEF=$2 VIEW_OUT=$3 PROJECT_ROOT=$R openroad -exit -no_init -threads 1 $T/limits_view.tcl > $3.log 2>&1; }
view $E/6_1_fill.odb $M/6_1_fill_ours_slow.spef $M/view_ours.txt
view $E/6_1_fill.odb $S $M/view_signoff.txt
view $E/slow_fix.odb $M/slow_fix_ours_slow.spef $M/view_slowfix.txt
cmp <(sed 3d $M/6_1_fill_ours_slow.spef) <(sed 3d $S) && echo "eco_margins: the rounds' SPEF equals sign-off's but for the date"
# The probe: the round's script with the probe block after its legalisation
python3 - $R/flow/eco.tcl $T/probe.tcl $M/eco_probe.tcl <<'PY'
import sys
src, block, out = open(sys.argv[1]).read(), open(sys.argv[2]).read(), sys.argv[3]
anchor = "detailed_placement\ncheck_placement -verbose\n"
assert src.count(anchor) == 1, "eco.tcl: no single legalisation anchor"
open(out, "w").write(src.replace(anchor, anchor + "\n" + block))
PY
(cd $R && ECO_ROUND=slow_fix ECO_IN=$E/fast_nets.odb ECO_OUT=$M/unused.odb ECO_CORNER=slow ECO_SDC=$R/constraints/func.sdc \
  ECO_DESIGN=3 ECO_SPEF=$E/slow_fix.spef ECO_SWAP="" ECO_REPORTS=$M ECO_HOLD_MARGIN=0.1 ECO_SETUP_MARGIN=0.2 PROJECT_ROOT=$R \
  DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" PROBE_OUT=$M/view_slowfix_session.txt \
  openroad -exit -no_init -threads 3 $M/eco_probe.tcl > $M/probe.log 2>&1)
for pair in "view_slowfix view_signoff" "view_slowfix_session view_slowfix" "view_slowfix_session view_signoff"; do
  set -- $pair; echo "== $1 against $2"; python3 $T/compare.py $M/$1.txt $M/$2.txt
done
