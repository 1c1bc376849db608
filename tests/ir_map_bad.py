#!/usr/bin/env python3
# IR map layer resistances on bad inputs

import argparse
import io
import re
import sys
from contextlib import redirect_stdout
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import ir_map  # noqa: E402

PLATFORM_METAL1 = "1.3673216"


def say(text):
    print(f"ir_map_bad: {text}", flush=True)


def attempt(call):
    """Exit code and printed lines of one call into the map script."""
    printed = io.StringIO()
    try:
        with redirect_stdout(printed):
            call()
        code = 0
    except SystemExit as stop:
        code = stop.code
    return code, printed.getvalue().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Run the IR map's layer resistance checks on spoilt inputs")
    parser.add_argument("log", type=Path, help="grid session log of a passing map (its ir/ir_grid.log)")
    parser.add_argument("--lef", type=Path, default=ir_map.TECH_LEF)
    parser.add_argument("--work", type=Path, default=ROOT / "build/ir_map_bad")
    args = parser.parse_args()
    if not args.log.is_file() or not args.lef.is_file():
        say(f"FAIL, inputs missing: {args.log if not args.log.is_file() else args.lef}")
        sys.exit(1)
    args.work.mkdir(parents=True, exist_ok=True)
    lef = args.lef.read_text()
    log = args.log.read_text()

    # Write a LEF without Metal1's sheet resistance
    spoilt_lef = args.work / "no_metal1.lef"
    spoilt_lef.write_text(re.sub(r"(LAYER Metal1\n.*?)\n\s*RESISTANCE RPERSQ [^\n]*", r"\1", lef, count=1, flags=re.S))

    # Build the cases
    ohms = ir_map.kit_resistances(args.lef)
    cases = [
        ("kit LEF", lambda: ir_map.kit_resistances(args.lef), 0, ""),
        ("LEF without Metal1's resistance", lambda: ir_map.kit_resistances(spoilt_lef), 1, "no resistance for Metal1"),
        ("good solver log", lambda: ir_map.check_solver_resistances(log, ohms, args.log), 0, ""),
        ("solver log with Metal1 at the platform's value",
         lambda: ir_map.check_solver_resistances(re.sub(r"Metal1: \S+ Ohm", f"Metal1: {PLATFORM_METAL1} Ohm", log),
                                                 ohms, args.log), 1, "Metal1 at 1.3673216"),
        ("solver log without layer lists",
         lambda: ir_map.check_solver_resistances(log.replace("Layer resistance:", "Layer values:"), ohms, args.log),
         1, "printed 0 layer resistance lists"),
    ]

    # Run each case
    misses = []
    for label, call, expected, marker in cases:
        say(f"{label}: running")
        code, lines = attempt(call)
        for line in lines[-2:]:
            print(f"    {line}")
        ok = code == expected and (not marker or any(marker in line for line in lines))
        say(f"{'ok  ' if ok else 'MISS'} {label}: exit {code}, expected {expected}" + (f" with '{marker}'" if marker else ""))
        if not ok:
            misses.append(label)
    if misses:
        say(f"FAIL, {len(misses)} cases did not end as expected: {', '.join(misses)}")
        sys.exit(1)
    say(f"PASS, all {len(cases)} cases ended as expected")


main()
