#!/usr/bin/env python3
# Decap amount

import argparse
import os
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which brings the database reader
    openroad = shutil.which("openroad")
    if not openroad:
        sys.exit("decap_amount: FAIL, openroad is not on the path")
    os.execv(openroad, [openroad, "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

DECAP_MASTER = re.compile(r"sg13g2_decap_\d+$")
DECAP_PREFIX = "DECAP_"
CELL_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
ACTIV, GATPOLY, NWELL, THICK_OXIDE = (1, 0), (5, 0), (31, 0), (44, 0)

# Thin gate oxide of the SG13G2 Process Specification Rev. 1.2, section 2.16
# "Layer Thickness Values" (targets of TGOXNW and TGOXPW). Note A.x of the
# same document extracts them from the measured capacitance as
# Tox = 3.9 eps0 Area / Cox, so Cox = 3.9 eps0 / Tox recovers that capacitance.
SPEC_TITLE = "SG13G2 Process Specification Rev. 1.2, section 2.16 and note A.x"
TOX_NWELL_NM = 2.45
TOX_PWELL_NM = 2.65
EPSILON_0 = 8.8541878128e-12
K_OXIDE = 3.9


def say(text):
    print(f"decap_amount: {text}", flush=True)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(2)


def oxide_ff_per_um2(tox_nm):
    return K_OXIDE * EPSILON_0 / (tox_nm * 1e-9) * 1e15 / 1e12


def gate_areas(gds, masters):
    """Thin-oxide gate area over n-well and over p-well of each master, um2."""
    try:
        import klayout.db as kdb
    except ImportError:
        stop("the klayout module is not available to read the cell GDS")
    if not gds.is_file():
        stop(f"no cell GDS at {gds}")
    layout = kdb.Layout()
    layout.read(str(gds))
    um2 = layout.dbu ** 2
    areas = {}
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            stop(f"the cell GDS has no {name}")
        shapes = lambda pair: kdb.Region(cell.begin_shapes_rec(layout.layer(*pair)))
        gate = shapes(ACTIV) & shapes(GATPOLY)
        if not gate.area():
            stop(f"{name} has no gate in the cell GDS")
        if (gate & shapes(THICK_OXIDE)).area():
            stop(f"{name} has thick-oxide gates, which this estimate does not cover")
        nwell = (gate & shapes(NWELL)).area() * um2
        areas[name] = (nwell, gate.area() * um2 - nwell)
    return areas


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Count the decap cells of a database and estimate their capacitance")
    parser.add_argument("odb", type=Path, help="placed or final database")
    parser.add_argument("--core-power", type=float, default=64.3, help="core supply power at full load, mW")
    parser.add_argument("--supply", type=float, default=1.2, help="core supply, V")
    parser.add_argument("--clock", type=float, default=100.0, help="clock frequency, MHz")
    parser.add_argument("--expect-locked", action=argparse.BooleanOptionalAction, default=True,
                        help="fail if a decap is not LOCKED (default on)")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    if args.core_power <= 0 or args.supply <= 0 or args.clock <= 0:
        stop("power, supply and clock must be positive")

    # Read the database
    say(f"reading {args.odb}")
    if not args.odb.is_file():
        stop(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"{args.odb} holds no design")
    dbu = block.getDbUnitsPerMicron()

    # Count decaps by master
    count, locked, named = defaultdict(int), defaultdict(int), defaultdict(int)
    cell_area = {}
    unlocked = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not DECAP_MASTER.match(master.getName()):
            continue
        name = master.getName()
        count[name] += 1
        cell_area[name] = master.getWidth() * master.getHeight() / dbu ** 2
        if inst.getPlacementStatus() == "LOCKED":
            locked[name] += 1
        else:
            unlocked.append(inst.getName())
        if inst.getName().startswith(DECAP_PREFIX):
            named[name] += 1
    if not count:
        say("FAIL, the database holds no decap cell (sg13g2_decap_*)")
        sys.exit(1)
    say(f"found {sum(count.values())} decap cells of {len(count)} masters")

    # Gate area and capacitance from the cell layout
    say(f"measuring gate area in {CELL_GDS}")
    areas = gate_areas(Path(pdk) / CELL_GDS, sorted(count))
    c_nwell, c_pwell = oxide_ff_per_um2(TOX_NWELL_NM), oxide_ff_per_um2(TOX_PWELL_NM)
    say(f"oxide capacitance {c_nwell:.2f} fF/um2 over n-well ({TOX_NWELL_NM} nm), "
        f"{c_pwell:.2f} fF/um2 over p-well ({TOX_PWELL_NM} nm), from the {SPEC_TITLE}")

    rows = []
    totals = defaultdict(float)
    for name in sorted(count):
        nwell, pwell = areas[name]
        per_cell = nwell * c_nwell + pwell * c_pwell
        say(f"{name}: gate area {nwell:.2f} um2 over n-well and {pwell:.2f} um2 over p-well")
        rows.append((name, count[name], locked[name], named[name], f"{nwell + pwell:.2f}", f"{per_cell:.2f}",
                     f"{count[name] * cell_area[name]:.1f}", f"{count[name] * (nwell + pwell):.1f}",
                     f"{count[name] * per_cell / 1e3:.3f}"))
        totals["cells"] += count[name]
        totals["locked"] += locked[name]
        totals["named"] += named[name]
        totals["cell area"] += count[name] * cell_area[name]
        totals["gate area"] += count[name] * (nwell + pwell)
        totals["capacitance"] += count[name] * per_cell
    rows.append(("total", int(totals["cells"]), int(totals["locked"]), int(totals["named"]), "", "",
                 f"{totals['cell area']:.1f}", f"{totals['gate area']:.1f}", f"{totals['capacitance'] / 1e3:.3f}"))
    for line in table(["Master", "Cells", "LOCKED", f"{DECAP_PREFIX}*", "Gate per cell (um2)", "Per cell (fF)",
                       "Cell area (um2)", "Gate area (um2)", "Estimate (pF)"], rows):
        say(line)

    # Charge switched in one cycle at full load
    switched_nf = args.core_power * 1e-3 / (args.supply ** 2 * args.clock * 1e6) * 1e9
    decap_nf = totals["capacitance"] * 1e-6
    say(f"switched capacitance {switched_nf:.3f} nF per cycle ({args.core_power} mW at {args.supply} V and {args.clock} MHz)")
    say(f"decap estimate {decap_nf:.4g} nF, {decap_nf / switched_nf:.3g} times the switched capacitance")
    say("note: the estimate is gate oxide capacitance alone, with the gates in inversion, "
        "and leaves out overlap, junction and wiring capacitance")

    if args.expect_locked and unlocked:
        say(f"FAIL, {len(unlocked)} decap cells are not LOCKED: {' '.join(unlocked[:5])}")
        sys.exit(1)
    say(f"{int(totals['cells'])} decap cells, {int(totals['locked'])} LOCKED")


main()
