#!/bin/bash
# IR map of one database on 2 threads, work files kept per run
# Usage, from the repository root: run_map.sh NAME ODB SAIF [ir_map.py options]
# IR_SCRIPTS names another copy of the scripts folder, to run an older map.
# The database's file name must differ from every other one given here,
# because the extraction is kept in build/power under that name.
set -eu
name=$1
odb=$2
saif=$3
shift 3
out=build/ir_trace/$name
mkdir -p "$out"

# Run the map with its work folder and thread count overridden
python3 - "${IR_SCRIPTS:-scripts}" "$out" "$odb" "$saif" "$@" <<'PY' 2>&1 | tee "$out/ir_map.log"
import sys
from pathlib import Path
sys.path.insert(0, sys.argv.pop(1))
import power_workloads as power
power.THREADS = 2
import ir_map
out = Path(sys.argv[1]).absolute()
ir_map.WORK = out / "ir"
sys.argv = ["ir_map.py", "--odb", sys.argv[2], "--saif", sys.argv[3], "--parasitics", "extract",
            "--png", str(out / "ir_map.png")] + sys.argv[4:]
ir_map.main()
PY
exit "${PIPESTATUS[0]}"
