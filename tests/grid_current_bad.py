#!/usr/bin/env python3
# Grid current check on bad solver results

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FILES = ("VDD.log", "VDD.current.csv", "VSS.log", "VSS.current.csv")
RAISED_AMPERES = 0.01


def say(text):
    print(f"grid_current_bad: {text}", flush=True)


def prepare(source, folder, change=None):
    """Copy the solver results into a folder of their own, then spoil one file."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in FILES:
        (folder / name).symlink_to(source.resolve() / name)
    if change:
        name, edit = change
        text = (source / name).read_text()
        (folder / name).unlink()
        if edit is not None:
            (folder / name).write_text(edit(text))


def raise_metal1(text):
    # Lift the first rail segment far over its 0.44 mA limit
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split(",")
        if fields[0] == fields[3] == "Metal1":
            lines[number] = ",".join(fields[:6] + [f"{RAISED_AMPERES:.3e}"]) + "\n"
            return "".join(lines)
    raise SystemExit("grid_current_bad: FAIL, no Metal1 segment to raise")


def insert_text(text):
    # Put a line of prose after the thousandth row
    lines = text.splitlines(keepends=True)
    return "".join(lines[:1000] + ["solver stopped\n"] + lines[1000:])


def main():
    parser = argparse.ArgumentParser(description="Run the grid current check on spoilt copies of good solver results")
    parser.add_argument("ir", type=Path, help="sign-off IR folder of a passing run")
    parser.add_argument("odb", type=Path, help="its final database")
    parser.add_argument("--work", type=Path, default=ROOT / "build/grid_current_bad")
    args = parser.parse_args()
    missing = [name for name in FILES if not (args.ir / name).is_file()]
    if missing or not args.odb.is_file():
        say(f"FAIL, inputs missing: {' '.join(missing) or args.odb}")
        sys.exit(1)

    cases = [
        ("good results at 105 C", None, ["--temperature", "105"], 0, "PASS"),
        ("good results at 125 C", None, [], 3, "nothing could be checked"),
        ("one Metal1 segment at 10 mA", ("VDD.current.csv", raise_metal1), ["--temperature", "105"], 1, "MISS"),
        ("current file cut inside a line", ("VDD.current.csv", lambda text: text[:len(text) // 2]), [], 2, "cannot read"),
        ("a line of text among the currents", ("VDD.current.csv", insert_text), [], 2, "cannot read"),
        ("current file short of 100 lines", ("VSS.current.csv", lambda text: "".join(text.splitlines(keepends=True)[:-100])),
         [], 2, "the solver reported"),
        ("no VSS log", ("VSS.log", None), [], 2, "no solver log"),
    ]
    misses = []
    for number, (label, change, options, expected, marker) in enumerate(cases):
        folder = args.work / f"case{number}"
        prepare(args.ir, folder, change)
        say(f"{label}: running")
        result = subprocess.run([sys.executable, str(ROOT / "scripts/grid_current.py"), str(folder), str(args.odb),
                                 "--report", str(folder / "report.rst"), *options], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith("grid_current:")]
        for line in lines[-3:]:
            print(f"    {line}")
        seen = any(marker in line for line in lines)
        ok = result.returncode == expected and seen
        say(f"{'ok  ' if ok else 'MISS'} {label}: exit {result.returncode}, expected {expected} with '{marker}'")
        if not ok:
            misses.append(label)
    if misses:
        say(f"FAIL, {len(misses)} cases did not end as expected: {', '.join(misses)}")
        sys.exit(1)
    say(f"PASS, all {len(cases)} cases ended as expected")


main()
