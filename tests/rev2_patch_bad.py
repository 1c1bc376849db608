#!/usr/bin/env python3
# Bad-input runs of the revision 2 patch check
# Usage: tests/rev2_patch_bad.py FINAL.v SYNTH.v WORK
# Each spoilt patch must make scripts/rev2_patch.py fail, and the patch as
# written must pass.

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SPOILS = {
    "read_address_swapped": ('("bit6_term", "mux2", {"S": "addr3"', '("bit6_term", "mux2", {"S": "addr0"'),
    "no_soft_reset_block": ('("quiet", "nor2", {"A": "soft_reset"', '("quiet", "nor2", {"A": "tie_low"'),
    "id_bit_kept": ('("bit0", "mux2", {"S": "addr0"', '("bit0", "mux2", {"S": "tie_low"'),
    "irq_term_dropped": ('("irq_term_n", "nand2", {"A": "drained"', '("irq_term_n", "nand2", {"A": "tie_low"'),
    "framer_tag_ignored": ('("take_0", "nor2", {"A": "first_n", "B": "m_tag"}', '("take_0", "nor2", {"A": "first_n", "B": "tie_low"}'),
    "framer_entries_swapped": ('("chan_b_1_delay_1", "buf", {"A": "chan_b_1"}', '("chan_b_1_delay_1", "buf", {"A": "chan_b_0"}'),
    "framer_delay_inverted": ('("chan_b_1_delay_5", "inv", {"A": "chan_b_1_delay_4"}',
                              '("chan_b_1_delay_5", "inv", {"A": "chan_b_1_delay_3"}'),
}


def run(script, final, synth, work, name):
    log = work / f"{name}.log"
    with log.open("w") as stream:
        code = subprocess.call([sys.executable, str(script), "--final", final, "--synth", synth,
                                "--tcl", str(work / f"{name}.tcl")], stdout=stream, stderr=subprocess.STDOUT)
    last = log.read_text().strip().splitlines()[-1] if log.stat().st_size else ""
    return code, last


def main():
    final, synth, work = sys.argv[1], sys.argv[2], Path(sys.argv[3])
    work.mkdir(parents=True, exist_ok=True)
    source = (ROOT / "scripts/rev2_patch.py").read_text()
    failed = []

    code, last = run(ROOT / "scripts/rev2_patch.py", final, synth, work, "as_written")
    print(f"rev2_patch_bad: as written, exit {code}: {last}", flush=True)
    if code != 0:
        failed.append("as_written")

    for name, (old, new) in SPOILS.items():
        if source.count(old) != 1:
            print(f"rev2_patch_bad: {name}: the line to spoil is not in the script")
            failed.append(name)
            continue
        spoilt = work / f"rev2_patch_{name}.py"
        spoilt.write_text(source.replace(old, new))
        code, last = run(spoilt, final, synth, work, name)
        caught = code != 0 and "MISMATCH" in (work / f"{name}.log").read_text()
        print(f"rev2_patch_bad: {name}, exit {code}: {'caught' if caught else 'NOT caught'}", flush=True)
        if not caught:
            failed.append(name)

    if failed:
        print(f"rev2_patch_bad: FAIL, {' '.join(failed)}")
        sys.exit(1)
    print("rev2_patch_bad: PASS")


if __name__ == "__main__":
    main()
