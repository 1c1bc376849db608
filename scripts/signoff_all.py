#!/usr/bin/env python3
# Full sign-off run and the project's own scripts

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def steps(flow, out):
    results = flow / "results/ihp-sg13g2/ofdr_chip"
    final_odb = results / "eco/6_final.odb"
    final_v = results / "eco/6_final.v"
    python = os.environ.get("PYTHON", "python3")
    return [
        ("signoff", ["signoff", "run", "signoff/ofdr_chip.toml", "-D", f"flow={os.path.relpath(flow, ROOT)}",
                     "-j", os.environ.get("SIGNOFF_CORES", "8"), "--record", "--out", str(out / "signoff")]),
        ("scan_shift", [python, "scripts/scan_shift.py", "--odb", str(final_odb), "--netlist", str(final_v),
                        "--out", str(out / "scan")]),
        ("bist_netlist", [python, "scripts/bist_netlist.py", "--netlist", str(final_v), "--out", str(out / "bist")]),
        ("four_state", [python, "scripts/four_state.py"]),
        ("power_workloads", [python, "scripts/power_workloads.py", "--odb", str(final_odb), "--netlist", str(final_v),
                             "--parasitics", "extract", "--report", str(out / "power_workloads.rst")]),
        ("gating_share", [python, "scripts/gating_share.py", str(final_odb)]),
        ("ir_map", [python, "scripts/ir_map.py", "--odb", str(final_odb), "--parasitics", "extract",
                    "--png", str(out / "ir_map.png")]),
        ("pad_map", [python, "scripts/pad_map.py", str(final_odb), "--png", str(out / "pad_map.png")]),
        ("check_floorplan", [python, "scripts/check_floorplan.py", str(results / "base/3_place.odb")]),
        # The kit rates current density at 105 C only, so the check runs there
        # and its report states 125 C as unchecked
        ("grid_current", [python, "scripts/grid_current.py", str(out / "signoff/ir"), str(final_odb),
                          "--temperature", "105", "--report", str(out / "grid_current.rst")]),
    ] + ([("decap_amount", [python, "scripts/decap_amount.py", str(final_odb)])] if tapeout_flow() else [])


def tapeout_flow():
    """Whether the flow adds spare and decap cells, from the environment or flow/config.mk."""
    value = os.environ.get("TAPEOUT_FLOW")
    if value is None:
        match = re.search(r"^export TAPEOUT_FLOW \?= *(\S+)", (ROOT / "flow/config.mk").read_text(), re.M)
        value = match[1] if match else "0"
    return value.strip() == "1"


def verdict(log):
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SIGNOFF ")]
    return lines[-1] if lines else "no verdict line"


def main():
    parser = argparse.ArgumentParser(description="Sign-off command and own scripts on the final database")
    parser.add_argument("--flow", type=Path, default=ROOT / "build/flow", help="flow work folder")
    parser.add_argument("--out", type=Path, default=ROOT / "build/signoff_all", help="logs and summary")
    parser.add_argument("--only", nargs="*", help="steps to run")
    args = parser.parse_args()
    args.flow = Path(os.path.abspath(args.flow))
    args.out.mkdir(parents=True, exist_ok=True)

    rows = []
    if not tapeout_flow():
        print("signoff_all: decap_amount left out, since TAPEOUT_FLOW is off and the layout has no decaps")
    for name, command in steps(args.flow, Path(os.path.abspath(args.out))):
        if args.only and name not in args.only:
            continue
        log = args.out / f"{name}.log"
        print(f"signoff_all: {name} started, log {log}", flush=True)
        start = time.time()
        with log.open("w") as stream:
            code = subprocess.call(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        minutes = (time.time() - start) / 60
        if name == "signoff":
            state = verdict(log)
            passed = state.startswith("SIGNOFF PASS")
        else:
            passed = code == 0
            state = "PASS" if passed else f"FAIL (exit {code})"
        print(f"signoff_all: {name} {state}, {minutes:.1f} min", flush=True)
        rows.append((name, state, passed, minutes))

    summary = args.out / "summary.txt"
    with summary.open("w") as stream:
        stream.write(f"flow work folder {args.flow}\n")
        for name, state, passed, minutes in rows:
            stream.write(f"{name:18s} {minutes:6.1f} min  {state}\n")
    print(summary.read_text(), end="")
    failed = [name for name, _, passed, _ in rows if not passed]
    if failed or not rows:
        print(f"signoff_all: FAIL, not passed: {' '.join(failed) or 'no step run'}")
        sys.exit(1)
    print("signoff_all: PASS")


if __name__ == "__main__":
    main()
