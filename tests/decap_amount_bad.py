#!/usr/bin/env python3
# Decap amount on bad databases

import os
import shutil
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which brings the database writer
    openroad = shutil.which("openroad")
    if not openroad:
        sys.exit("decap_amount_bad: FAIL, openroad is not on the path")
    os.execv(openroad, [openroad, "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
WORK = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build/decap_amount_bad"
LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef"


def say(text):
    print(f"decap_amount_bad: {text}", flush=True)


def build(path, cells):
    """Write a one-row database holding the given (name, master, status) cells."""
    pdk = Path(os.environ["PDK_ROOT"])
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(pdk / LEF / "sg13g2_tech.lef"))
    odb.read_lef(db, str(pdk / LEF / "sg13g2_stdcell.lef"))
    block = odb.dbBlock_create(odb.dbChip_create(db, db.getTech()), "decap_test")
    block.setDieArea(odb.Rect(0, 0, 100000, 10000))
    x = 0
    for name, master, status in cells:
        inst = odb.dbInst_create(block, db.findMaster(master), name)
        inst.setLocation(x, 3780)
        inst.setPlacementStatus(status)
        x += db.findMaster(master).getWidth()
    odb.write_db(db, str(path))


def run(path, *options):
    command = [shutil.which("openroad"), "-python", "-exit", "-threads", "1",
               str(ROOT / "scripts/decap_amount.py"), str(path), *options]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith("decap_amount:"):
            print(f"    {line}")
    return result.returncode


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    good = [("DECAP_0", "sg13g2_decap_8", "LOCKED"), ("DECAP_1", "sg13g2_decap_4", "LOCKED"),
            ("u_inv", "sg13g2_inv_1", "PLACED")]
    cases = [
        ("good", good, [], 0),
        ("no decaps", [("u_inv", "sg13g2_inv_1", "PLACED")], [], 1),
        ("one unlocked", good[:1] + [("DECAP_1", "sg13g2_decap_4", "PLACED")] + good[2:], [], 1),
        ("one unlocked, not expected locked", good[:1] + [("DECAP_1", "sg13g2_decap_4", "PLACED")] + good[2:],
         ["--no-expect-locked"], 0),
        ("missing database", None, [], 2),
    ]
    misses = []
    for number, (label, cells, options, expected) in enumerate(cases):
        path = WORK / f"case{number}.odb"
        if cells is None:
            path.unlink(missing_ok=True)
        else:
            build(path, cells)
        say(f"{label}: running")
        status = run(path, *options)
        verdict = "ok  " if status == expected else "MISS"
        say(f"{verdict} {label}: exit {status}, expected {expected}")
        if status != expected:
            misses.append(label)
    if misses:
        say(f"FAIL, {len(misses)} cases did not end as expected: {', '.join(misses)}")
        sys.exit(1)
    say(f"PASS, all {len(cases)} cases ended as expected")


main()
