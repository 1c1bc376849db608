#!/usr/bin/env python3
# Full sign-off run and the project's own scripts

import argparse
import os
import re
import subprocess
import sys
import threading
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
                     "-j", os.environ.get("SIGNOFF_JOBS", "6"), "--record", "--out", str(out / "signoff")]),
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


def rev2_steps(flow, out):
    """Layout revision 2: its sign-off level and every own script on the changed database."""
    results = flow / "results/ihp-sg13g2/ofdr_chip/rev2"
    final_odb = results / "6_final.odb"
    final_v = results / "6_final.v"
    spares = results / "spares_used.csv"
    copy = ROOT / "build/rev2"
    python = os.environ.get("PYTHON", "python3")
    return [
        ("signoff", ["signoff", "run", "signoff/ofdr_chip_rev2.toml", "-D", f"flow={os.path.relpath(flow, ROOT)}",
                     "-j", os.environ.get("SIGNOFF_JOBS", "6"), "--record", "--out", str(out / "signoff")]),
        ("scan_shift", [python, "scripts/scan_shift.py", "--odb", str(final_odb), "--netlist", str(final_v),
                        "--out", str(out / "scan"), "--spares-used", str(spares)]),
        ("bist_netlist", [python, "scripts/bist_netlist.py", "--netlist", str(final_v), "--out", str(out / "bist"),
                          "--bench-root", str(copy), "--id", "0x0FD20002"]),
        ("four_state", [python, "scripts/four_state.py", "--rtl-list", str(copy / "rtl/files.f"), "--root", str(copy),
                        "--out", str(out / "four_state")]),
        ("power_workloads", [python, "scripts/power_workloads.py", "--odb", str(final_odb), "--netlist", str(final_v),
                             "--parasitics", "extract", "--report", str(out / "power_workloads.rst"),
                             "--bench-root", str(copy), "--work", str(out / "power")]),
        ("gating_share", [python, "scripts/gating_share.py", str(final_odb), "--spares-used", str(spares)]),
        ("ir_map", [python, "scripts/ir_map.py", "--odb", str(final_odb), "--parasitics", "extract",
                    "--saif", str(out / "power/full.saif"), "--work", str(out / "power/ir"),
                    "--png", str(out / "ir_map.png")]),
        ("pad_map", [python, "scripts/pad_map.py", str(final_odb), "--png", str(out / "pad_map.png")]),
        ("check_floorplan", [python, "scripts/check_floorplan.py", str(final_odb), "--spares-used", str(spares)]),
        ("grid_current", [python, "scripts/grid_current.py", str(out / "signoff/ir"), str(final_odb),
                          "--temperature", "105", "--report", str(out / "grid_current.rst")]),
        ("decap_amount", [python, "scripts/decap_amount.py", str(final_odb)]),
    ]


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


# One sign-off run at a time
# Two side by side ran out of memory on a 47 GB machine: the kernel ended the
# second one's Python process at 8.3 GB after its LVS (run make_r14). The
# own scripts of one level still run beside the other level's sign-off.
SIGNOFF_LOCK = threading.Lock()


def run_level(level, level_steps, out, only, rows):
    for name, command in level_steps:
        if only and name not in only:
            continue
        log = out / f"{name}.log"
        if name == "signoff":
            SIGNOFF_LOCK.acquire()
        print(f"signoff_all: {level} {name} started, log {log}", flush=True)
        start = time.time()
        try:
            with log.open("w") as stream:
                code = subprocess.call(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
        finally:
            if name == "signoff":
                SIGNOFF_LOCK.release()
        minutes = (time.time() - start) / 60
        if name == "signoff":
            state = verdict(log)
            passed = state.startswith("SIGNOFF PASS")
        else:
            passed = code == 0
            state = "PASS" if passed else f"FAIL (exit {code})"
        print(f"signoff_all: {level} {name} {state}, {minutes:.1f} min", flush=True)
        rows.append((level, name, state, passed, minutes))


def main():
    parser = argparse.ArgumentParser(description="Sign-off command and own scripts on the final databases")
    parser.add_argument("--flow", type=Path, default=ROOT / "build/flow", help="flow work folder")
    parser.add_argument("--out", type=Path, default=ROOT / "build/signoff_all", help="logs and summary")
    parser.add_argument("--levels", nargs="*", default=["ofdr_chip", "ofdr_chip_rev2"],
                        choices=["ofdr_chip", "ofdr_chip_rev2"], help="levels to sign off, side by side")
    parser.add_argument("--only", nargs="*", help="steps to run")
    args = parser.parse_args()
    args.flow = Path(os.path.abspath(args.flow))
    out = Path(os.path.abspath(args.out))
    folders = {"ofdr_chip": out, "ofdr_chip_rev2": out / "rev2"}
    for level in args.levels:
        folders[level].mkdir(parents=True, exist_ok=True)
    if not tapeout_flow():
        print("signoff_all: decap_amount left out of ofdr_chip, since TAPEOUT_FLOW is off and the layout has no decaps")

    # Each level's steps in order, the levels side by side but for their
    # sign-off runs, which take turns and so also record their figures in
    # runs/signoff.csv one at a time
    rows = []
    threads = []
    for level in args.levels:
        level_steps = steps(args.flow, folders[level]) if level == "ofdr_chip" else rev2_steps(args.flow, folders[level])
        thread = threading.Thread(target=run_level, args=(level, level_steps, folders[level], args.only, rows))
        thread.start()
        threads.append(thread)
        time.sleep(5)
    for thread in threads:
        thread.join()

    # Both levels' recorded figures must be in the file
    if (not args.only or "signoff" in args.only) and any(row[1] == "signoff" for row in rows):
        recorded = (ROOT / "runs/signoff.csv").read_text() if (ROOT / "runs/signoff.csv").is_file() else ""
        for level in args.levels:
            if not any(line.startswith(level + ",") for line in recorded.splitlines()):
                rows.append((level, "record", "no figures in runs/signoff.csv", False, 0.0))

    summary = out / "summary.txt"
    with summary.open("w") as stream:
        stream.write(f"flow work folder {args.flow}\n")
        for level, name, state, passed, minutes in rows:
            stream.write(f"{level:15s} {name:18s} {minutes:6.1f} min  {state}\n")
    print(summary.read_text(), end="")
    failed = [f"{level}:{name}" for level, name, _, passed, _ in rows if not passed]
    if failed or not rows:
        print(f"signoff_all: FAIL, not passed: {' '.join(failed) or 'no step run'}")
        sys.exit(1)
    print("signoff_all: PASS")


if __name__ == "__main__":
    main()
