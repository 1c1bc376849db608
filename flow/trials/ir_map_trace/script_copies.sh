#!/bin/bash
# Script folders for the trial maps of run ir_trace_layers
# Run from the repository root. It writes build/ir_trace/old, the map as it
# was before the kit's layer resistances (commit da0e230), and
# build/ir_trace/pin, the current map fed at the bond pads. Each folder gets
# links to the repository's constraints, flow, signoff and build, because the
# scripts find those beside their own folder.
set -eu
root=$(pwd)

# Link a folder's inputs and copy its scripts
prepare() {
  mkdir -p "$1/scripts"
  for folder in constraints flow signoff; do
    ln -sfn "$root/$folder" "$1/$folder"
  done
  ln -sfn "$(readlink -f build)" "$1/build"
}

# Write the old map
prepare build/ir_trace/old
for name in ir_map.py ir_grid.tcl power_setup.tcl power_workloads.py; do
  git show "da0e230:scripts/$name" > "build/ir_trace/old/scripts/$name"
done
echo "script_copies: build/ir_trace/old from da0e230"

# Write the map fed at the bond pads
prepare build/ir_trace/pin
cp scripts/ir_map.py scripts/power_setup.tcl scripts/power_workloads.py build/ir_trace/pin/scripts/
python3 - "$root/flow/trials/ir_map_trace/pin_feed.tcl" <<'PY'
import sys
from pathlib import Path
text = Path("scripts/ir_grid.tcl").read_text()
anchor = "  if {[llength $feeds] == 0} {\n"
if text.count(anchor) != 1:
    sys.exit("script_copies: FAIL, no single feed check in scripts/ir_grid.tcl to patch")
text = text.replace(anchor, f"  source {sys.argv[1]}\n" + anchor)
Path("build/ir_trace/pin/scripts/ir_grid.tcl").write_text(text)
PY
echo "script_copies: build/ir_trace/pin patched to feed at the bond pads"
