#!/usr/bin/env python3
"""CI steps"""

import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build/ci"


def signoff_report(folder, checks):
    """Each named check passed in the report of a partial sign-off run."""
    report = ROOT / folder / "report.json"
    if not report.is_file():
        return False, f"no {folder}/report.json"
    data = json.loads(report.read_text())
    states = {name: data["checks"].get(name, {}).get("status", "missing") for name in checks}
    failed = [f"{name} {state}" for name, state in states.items() if state != "pass"]
    if failed:
        return False, ", ".join(failed)
    return True, f"{', '.join(checks)} pass (verdict {data['verdict']})"


def last_line(log, marker):
    """The step's own PASS line."""
    lines = [line for line in log.read_text(errors="replace").splitlines() if marker in line]
    if not lines:
        return False, f"no '{marker}' line in its output"
    return True, lines[-1].strip()


# Step, make target, and how its result is read
STEPS = [
    ("bench, coverage, mutants", "mutants",
     lambda log: signoff_report("build/signoff_mutants", ["design", "bench", "coverage", "mutants"])),
    ("unit tests", "unit",
     lambda log: unit_result(log)),
    ("irq proof", "irq-proof", lambda log: proof_result(log)),
    ("revision 2 bench", "rev2-bench",
     lambda log: signoff_report("build/signoff_rev2_bench", ["design", "bench"])),
    ("revision 2 irq proof", "rev2-irq-proof", lambda log: proof_result(log)),
    ("revision 2 framer tests", "rev2-unit", lambda log: framer_result(log)),
    ("four-state simulation", "four-state", lambda log: last_line(log, "four_state: PASS")),
    ("floorplan check", "check-floorplan", lambda log: last_line(log, "check_floorplan: PASS")),
    ("clock-gating share", "gating-share", lambda log: last_line(log, "gating_share: PASS")),
    ("early sign-off", "signoff-early",
     lambda log: signoff_report("build/signoff_early", ["sdc", "constrained", "exceptions"])),
]


def framer_result(log):
    """The framer runner's tally, with at least one test and none failed."""
    tallies = re.findall(r"^(\d+) passed, (\d+) failed$", log.read_text(errors="replace"), re.M)
    if not tallies:
        return False, "no tally line in its output"
    passed, failed = (int(value) for value in tallies[-1])
    if failed or not passed:
        return False, f"{passed} passed, {failed} failed"
    return True, f"{passed} framer tests passed"


def proof_result(log):
    """Every task of the proof ended in PASS."""
    text = log.read_text(errors="replace")
    passed = len(re.findall(r"DONE \(PASS, rc=0\)", text))
    others = re.findall(r"DONE \((?!PASS)[A-Z]+", text)
    if passed < 3 or others:
        return False, f"{passed} proof tasks passed, {len(others)} did not"
    return True, f"{passed} proof tasks (bmc, prove, cover) passed"


def unit_result(log):
    """Every unit runner ended with exit 0."""
    exits = re.findall(r"^unit (\S+): exit (\d+)", log.read_text(errors="replace"), re.M)
    if not exits:
        return False, "no unit ran"
    failed = [name for name, code in exits if code != "0"]
    if failed:
        return False, f"units failed: {', '.join(failed)}"
    return True, f"{len(exits)} units exit 0"


def main():
    LOGS.mkdir(parents=True, exist_ok=True)

    # Place with the tapeout flow on, spares included
    os.environ["TAPEOUT_FLOW"] = "1"
    targets = subprocess.run(["make", "-pn", "-f", "Makefile"], cwd=ROOT, capture_output=True, text=True).stdout
    results = []
    for title, target, judge in STEPS:
        log = LOGS / f"{target}.log"
        if not re.search(rf"^{re.escape(target)}:", targets, re.M):
            results.append((title, False, f"no make target {target}", 0.0))
            print(f"ci: {title}: FAIL, no make target {target}", flush=True)
            continue
        print(f"ci: {title}: make {target}", flush=True)

        # Drop an earlier run's report, so that only this run's can pass
        for folder in ("build/signoff_mutants", "build/signoff_early"):
            stale = ROOT / folder / "report.json"
            if target in ("mutants", "signoff-early") and stale.is_file():
                stale.unlink()
        start = time.time()
        with open(log, "w") as stream:
            process = subprocess.Popen(["make", target], cwd=ROOT, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                stream.write(line)
                sys.stdout.write(line)
            code = process.wait()
        seconds = time.time() - start
        if code != 0:
            ok, detail = False, f"make {target} exited {code}"
        else:
            ok, detail = judge(log)
        results.append((title, ok, detail, seconds))
        print(f"ci: {title}: {'pass' if ok else 'FAIL'}, {detail}, {seconds:.0f} s", flush=True)

    # Summary of what ran
    print("ci: summary")
    for title, ok, detail, seconds in results:
        print(f"ci:   {'pass' if ok else 'FAIL'}  {title:26s} {seconds:6.0f} s  {detail}")
    passed = sum(1 for _, ok, _, _ in results if ok)
    failed = len(results) - passed
    print(f"ci: {passed} of {len(STEPS)} steps passed, {failed} failed")
    return 0 if failed == 0 and passed == len(STEPS) else 1


if __name__ == "__main__":
    sys.exit(main())
