#!/usr/bin/env python3
"""IR drop map at full load"""

import argparse
import re
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_workloads as power  # noqa: E402

PNG = power.ROOT / "runs/ir_map.png"
WORK = power.WORK / "ir"
SUPPLY_V = 1.20

# Drop target per rail, at 1.25 times full-load power
RAIL_LIMIT = 0.02
LOAD_MARGIN = 1.25
BIN_UM = 20.0
PNG_LIMIT = 300_000

# Layers of the core grid, each solved at the kit's resistance
TECH_LEF = power.PLATFORM / "lef/sg13g2_tech.lef"
GRID_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def say(text):
    print(f"ir_map: {text}", flush=True)


def fail(text):
    print(f"ir_map: FAIL, {text}", flush=True)
    sys.exit(1)


def kit_resistances(path):
    """Ohms per square of each grid metal and ohms per cut of each via, from the technology LEF."""
    if not path.is_file():
        fail(f"no technology LEF {path}")
    values, layer = {}, None
    for raw in path.read_text(errors="replace").splitlines():
        line = raw.split("#", 1)[0].strip()
        start = re.match(r"LAYER\s+(\S+)$", line)
        if layer is None and start:
            layer = start.group(1)
        elif layer and re.match(rf"END\s+{re.escape(layer)}$", line):
            layer = None
        elif layer:
            value = re.match(r"RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;", line)
            if value:
                values[layer] = float(value.group(1))
    missing = [name for name in GRID_LAYERS if not values.get(name, 0) > 0]
    if missing:
        fail(f"{path} gives no resistance for {', '.join(missing)}")
    return {name: values[name] for name in GRID_LAYERS}


def check_solver_resistances(output, ohms, log):
    """Fail unless every layer list that the solver printed holds the kit's values."""
    blocks, block = [], None
    for line in output.splitlines():
        if line.startswith("Layer resistance:"):
            block = {}
            blocks.append(block)
            continue
        found = re.match(r"\s+(\S+): (\S+) Ohm per (square|cut)$", line)
        if block is not None and found:
            block[found.group(1)] = float(found.group(2))
        else:
            block = None

    # Expect a list for each net at least
    # The solver prints its list twice for each net it solves.
    if len(blocks) < 2:
        fail(f"openroad printed {len(blocks)} layer resistance lists, fewer than one for each net, see {log}")
    for block in blocks:
        for name, value in ohms.items():
            if name not in block or abs(block[name] - value) > 1e-6 * value:
                fail(f"openroad solved with {name} at {block.get(name)} ohm, not the kit's {value:g}, see {log}")
    return len(blocks)


def read_voltages(path, net):
    """Drop in volts at every cell supply pin of one net."""
    if not path.is_file():
        fail(f"openroad wrote no voltage file {path}")
    points = []
    for line in path.read_text().splitlines()[1:]:
        fields = line.split(",")
        if len(fields) != 6:
            fail(f"cannot read {path}: {line[:80]}")
        x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        points.append((x, y, SUPPLY_V - volts if net == "VDD" else volts))
    if not points:
        fail(f"{path} holds no voltages")
    return np.array(points)


def drop_grid(points, die):
    """Worst drop in each bin of the die, NaN where no cell pin is."""
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    grid = np.full((rows, columns), np.nan)
    column = np.clip(((points[:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    for r, c, value in zip(row, column, points[:, 2]):
        if np.isnan(grid[r, c]) or value > grid[r, c]:
            grid[r, c] = value
    return grid


def draw(path, grids, outlines, feeds, worst, title, footer):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.patches import Rectangle

    die = outlines["die"][0][1]
    top = max(np.nanmax(grid) for grid in grids.values()) * 1e3
    figure = plt.figure(figsize=(10.5, 7.0), dpi=90)
    axes = [figure.add_axes([0.05, 0.1, 0.4, 0.8]), figure.add_axes([0.5, 0.1, 0.4, 0.8])]
    for axis, (net, grid) in zip(axes, grids.items()):
        image = axis.imshow(grid * 1e3, origin="lower", extent=(die[0], die[2], die[1], die[3]),
                            cmap="inferno_r", vmin=0.0, vmax=top, interpolation="nearest")
        axis.add_patch(Rectangle(die[:2], die[2] - die[0], die[3] - die[1], fill=False, color="black", lw=1.0))
        core = outlines["core"][0][1]
        axis.add_patch(Rectangle(core[:2], core[2] - core[0], core[3] - core[1], fill=False, color="grey",
                                 lw=0.6, ls="--"))
        for name, box in outlines.get("macro", []):
            axis.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=False, color="tab:blue", lw=1.0))
            axis.text((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name.split(".")[1].replace("u_", ""),
                      ha="center", va="center", fontsize=6, color="tab:blue")
        fed = {name for name, _ in feeds[net]}
        for name, box in outlines.get("pad", []):
            colour = "tab:green" if name in fed else "0.6"
            axis.add_patch(Rectangle(box[:2], box[2] - box[0], box[3] - box[1], fill=name in fed, color=colour,
                                     lw=0.5))
        what = "drop" if net == "VDD" else "rise"
        axis.set_title(f"{net}: worst {what} {worst[net][0] * 1e3:.2f} mV ({worst[net][1]:.2f}%) at full load,\n"
                       f"{worst[net][1] * LOAD_MARGIN:.2f}% at {LOAD_MARGIN:g} times full load (limit {RAIL_LIMIT:.0%})",
                       fontsize=9)
        axis.set_xlim(die[0] - 20, die[2] + 20)
        axis.set_ylim(die[1] - 20, die[3] + 20)
        axis.set_aspect("equal")
        axis.set_xlabel("x (um)", fontsize=8)
        axis.tick_params(labelsize=7)
    axes[0].set_ylabel("y (um)", fontsize=8)
    bar = figure.colorbar(image, cax=figure.add_axes([0.92, 0.15, 0.015, 0.7]))
    bar.set_label("static drop at the cell supply pins (mV)", fontsize=8)
    bar.ax.tick_params(labelsize=7)
    figure.suptitle(title, fontsize=10)
    figure.text(0.05, 0.015, footer, fontsize=7)
    figure.savefig(path, dpi=90)
    plt.close(figure)


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of the core grid at full load")
    parser.add_argument("--odb", type=Path, default=power.RESULTS / "6_final.odb",
                        help="database (default: the final one)")
    parser.add_argument("--saif", type=Path, default=power.WORK / "full.saif",
                        help="full-load activity of that database's netlist, from scripts/power_workloads.py")
    parser.add_argument("--spef", type=Path, help="parasitics of that database (default: its .spef if present)")
    parser.add_argument("--parasitics", choices=["auto", "spef", "extract", "placement"], default="auto")
    parser.add_argument("--png", type=Path, default=PNG)
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the grid session's files")
    parser.add_argument("--lef", type=Path, default=TECH_LEF, help="technology LEF with the kit's layer resistances")
    args = parser.parse_args()
    started = time.time()
    try:
        import matplotlib  # noqa: F401
    except ImportError:
        fail("matplotlib is not installed for this python (pip install matplotlib)")
    odb = args.odb.absolute()
    saif = args.saif.absolute()
    for path, what in ((odb, "database"), (saif, "full-load activity file")):
        if not path.is_file():
            fail(f"no {what} {path}")
    spef = args.spef or (odb.with_suffix(".spef") if odb.with_suffix(".spef").is_file() else None)
    if spef and not Path(spef).is_file():
        fail(f"no SPEF {spef}")
    mode = "spef" if spef and args.parasitics == "auto" else args.parasitics
    if mode == "spef" and not spef:
        fail("parasitics from SPEF asked for, but there is no SPEF")
    if saif.stat().st_mtime < odb.stat().st_mtime:
        say(f"note: {power.shown(saif)} is older than the database")
    say(f"database {power.shown(odb)}, activity {power.shown(saif)}")
    ohms = kit_resistances(args.lef)
    say(f"grid at the kit's resistances from {power.shown(args.lef)}: Metal1 {ohms['Metal1']:g} ohm per square, "
        f"Via1 {ohms['Via1']:g} ohm per cut")

    # Solve both grids in openroad
    args.work.mkdir(parents=True, exist_ok=True)
    for stale in args.work.glob("*.voltage"):
        stale.unlink()
    env = power.openroad_env(odb, mode, spef, args.work)
    env.update({"POWER_SCOPE": power.SAIF_SCOPE, "IR_SAIF": str(saif), "IR_VDD": f"{SUPPLY_V}", "IR_WORK": str(args.work),
                "IR_LAYER_OHMS": " ".join(f"{name} {value}" for name, value in ohms.items())})
    log = args.work / "ir_grid.log"
    code, output, seconds = power.run(["openroad", "-threads", power.THREADS, "-no_init", "-exit",
                                       power.ROOT / "scripts/ir_grid.tcl"], log, env=env)
    say(f"openroad took {seconds:.0f} s")
    if code or "ir_grid: done" not in output:
        errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
        fail(f"openroad stopped ({errors[0] if errors else 'exit ' + str(code)}), see {log}")

    # Read the report lines
    annotation = power.annotations(output, "ir_grid:").get("full", {})
    feeds, outlines, reports, net = {"VDD": [], "VSS": []}, {}, {}, None
    for line in output.splitlines():
        fields = line.split()
        if line.startswith("ir_grid: feed "):
            feeds[fields[2]].append((fields[3], tuple(float(value) for value in fields[4:6])))
        elif line.startswith("ir_grid: ") and fields[1] in ("die", "core", "macro", "pad"):
            name = fields[2] if fields[1] in ("macro", "pad") else fields[1]
            outlines.setdefault(fields[1], []).append((name, [float(value) for value in fields[-4:]]))
        elif line.startswith("Net              :"):
            net = fields[-1]
        elif net and line.startswith("Total power      :"):
            reports.setdefault(net, {})["power"] = float(fields[-2])
        elif net and line.startswith("Worstcase IR drop:"):
            reports.setdefault(net, {})["drop"] = float(fields[-2])
        elif net and line.startswith("Percentage drop  :"):
            reports.setdefault(net, {})["percent"] = float(fields[-2])
        elif line.startswith("power_setup: parasitics by "):
            say(f"parasitics by {fields[3]}")
        elif line.startswith("ir_grid: ") and "pad pins left out" in line:
            say(line.split(": ", 1)[1])
    lists = check_solver_resistances(output, ohms, log)
    say(f"the solver printed the kit's layer resistances in all {lists} of its lists")
    share, pins = power.coverage(annotation)
    say(f"full-load activity covers {share:.1%} of {pins} pins")
    if share < power.COVERAGE_LIMIT:
        fail(f"the activity file covers only {share:.1%} of the pins, so it does not belong to this netlist")
    for net in ("VDD", "VSS"):
        if not feeds[net]:
            fail(f"no feed points found for {net}")
        if not all(key in reports.get(net, {}) for key in ("power", "drop", "percent")):
            fail(f"openroad gave no IR report for {net}")
        say(f"{net}: fed at " + ", ".join(f"{name} ({x:.0f}, {y:.0f})" for name, (x, y) in feeds[net]))
    if "die" not in outlines or "core" not in outlines or len(outlines.get("macro", [])) != power.MACROS:
        fail(f"openroad did not list the die, the core and the {power.MACROS} macros")

    # Map the drop
    grids, worst = {}, {}
    for net in ("VDD", "VSS"):
        points = read_voltages(args.work / f"{net}.voltage", net)
        grids[net] = drop_grid(points, outlines["die"][0][1])
        peak = points[:, 2].max()
        worst[net] = (reports[net]["drop"], reports[net]["percent"])
        say(f"{net}: worst drop {reports[net]['drop'] * 1e3:.2f} mV ({reports[net]['percent']:.2f}% of {SUPPLY_V:.2f} V) "
            f"over the grid, {peak * 1e3:.2f} mV at the worst of {len(points)} cell supply pins, "
            f"{reports[net]['power'] * 1e3:.1f} mW drawn")

        # Scale the static drop to the target's load
        scaled = reports[net]["percent"] * LOAD_MARGIN
        say(f"{net}: {scaled:.2f}% at {LOAD_MARGIN:g} times full-load power, against {RAIL_LIMIT:.0%} per rail")
        if scaled > RAIL_LIMIT * 100:
            fail(f"{net} drops {scaled:.2f}% at {LOAD_MARGIN:g} times full load, over {RAIL_LIMIT:.0%}")
    title = f"Static IR drop at full load, typical corner, {reports['VDD']['power'] * 1e3:.1f} mW drawn from the core grid"
    footer = (f"{power.shown(odb)} with the activity of the bench run workload. Each square of {BIN_UM:.0f} um shows "
              "its worst cell supply pin.\nGreen pads feed the net, blue outlines are the SRAM macros and the dashed "
              "line is the core.")
    draw(args.png, grids, outlines, feeds, worst, title, footer)
    size = args.png.stat().st_size
    say(f"wrote {power.shown(args.png.absolute())} ({size / 1000:.0f} kB)")
    if size > PNG_LIMIT:
        fail(f"{args.png} is {size / 1000:.0f} kB, over {PNG_LIMIT / 1000:.0f} kB")
    say(f"took {time.time() - started:.0f} s")
    say("done; this picture is no sign-off check of the drop")


if __name__ == "__main__":
    main()
