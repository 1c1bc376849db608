#!/usr/bin/env python3
# Grid current density

import argparse
import csv
import math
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
        sys.exit("grid_current: FAIL, openroad is not on the path")
    os.execv(openroad, [openroad, "-python", "-exit", "-threads", "1", __file__, *sys.argv[1:]])

NETS = ("VDD", "VSS")
PAD_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TECH_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# Limits of the SG13G2 Process Specification (Rev. 1.2), section 2.15
# "Maximum Current Densities". Note A.v of the same document rates them for
# less than 0.01% failures in 11 years at 105 C. Metals give mA per um of
# width, with a cap in mA on lines up to the given width. Cuts give mA per cut.
SPEC_TITLE = "SG13G2 Process Specification Rev. 1.2, section 2.15 (11 years at 105 C, note A.v)"
SPEC_CELSIUS = 105.0
SPEC_METAL = {
    "Metal1": (1.0, 0.36, 0.36),
    "Metal2": (2.0, 0.6, 0.3),
    "Metal3": (2.0, 0.6, 0.3),
    "Metal4": (2.0, 0.6, 0.3),
    "Metal5": (2.0, 0.6, 0.3),
    "TopMetal1": (15.0, None, None),
    "TopMetal2": (16.0, None, None),
}
SPEC_CUT = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}

# Pad sum against the solver's own total
PAD_SUM_TOLERANCE = 0.01
BUCKET_UM = 20.0
# The solver merges nodes up to 10 um apart, so a via branch can end that far from its via
VIA_REACH_UM = 10.0

problems = []


def say(text):
    print(f"grid_current: {text}", flush=True)


def problem(text):
    say(f"ERROR {text}")
    problems.append(text)


def stop(text):
    say(f"FAIL, {text}")
    sys.exit(2)


def read_lef_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer in the technology LEF."""
    if not path.is_file():
        stop(f"no technology LEF at {path}")
    limits, layer = {}, None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match[1]
            continue
        match = re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)\s*;", line)
        if match and layer:
            limits[layer] = float(match[1])
        elif "DCCURRENTDENSITY" in line:
            stop(f"cannot read the LEF line '{line.strip()}'")
    return limits


def read_log(path):
    """Total power, supply voltage and resistor count that the solver printed."""
    if not path.is_file():
        stop(f"no solver log {path}")
    text = path.read_text()
    found = {}
    for key, label, pattern in (("watts", "Total power", r"Total power\s*:\s*([\d.eE+-]+)\s*W"),
                                ("volts", "Supply voltage", r"Supply voltage\s*:\s*([\d.eE+-]+)\s*V"),
                                ("resistors", "Number of resistors", r"Number of resistors\s*:\s*(\d+)")):
        match = re.search(pattern, text)
        if not match:
            stop(f"{path} has no '{label}' line")
        found[key] = float(match[1])
    return found


def read_currents(path, expected_rows):
    """Rows of the solver's current file, in um and amperes."""
    if not path.is_file():
        stop(f"no current file {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            stop(f"{path} does not begin with the solver's header: {header}")
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != 7:
                    raise ValueError
                amperes = float(fields[6])
                rows.append((fields[0], float(fields[1]), float(fields[2]),
                             fields[3], float(fields[4]), float(fields[5]), amperes))
            except ValueError:
                stop(f"cannot read {path} line {number}: {','.join(fields)[:100]}")
            if amperes < 0:
                stop(f"negative current in {path} line {number}")
    with path.open("rb") as handle:
        handle.seek(-1, os.SEEK_END)
        if handle.read(1) != b"\n":
            stop(f"cannot read {path} line {len(rows) + 1}: the file ends inside it")
    if len(rows) != expected_rows:
        stop(f"{path} holds {len(rows)} resistors, the solver reported {expected_rows:.0f}")
    return rows


class ShapeIndex:
    """Rectangles in um, bucketed by layer and position."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, layer, rect, payload=None):
        x0, y0, x1, y1 = rect
        for column in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for row in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[(layer, column, row)].append((rect, payload))

    def layers(self):
        return {layer for layer, _, _ in self.buckets}

    def at(self, layer, x, y, slack=0.001):
        key = (layer, int(x // BUCKET_UM), int(y // BUCKET_UM))
        return [(rect, payload) for rect, payload in self.buckets.get(key, ())
                if rect[0] - slack <= x <= rect[2] + slack and rect[1] - slack <= y <= rect[3] + slack]

    def nearest(self, layer, x, y, reach):
        best, best_gap = None, reach
        column, row = int(x // BUCKET_UM), int(y // BUCKET_UM)
        for key in [(layer, column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]:
            for rect, payload in self.buckets.get(key, ()):
                gap = math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))
                if gap <= best_gap:
                    best, best_gap = payload, gap
        return best


def via_groups(boxes):
    """Vias that overlap on one cut layer, joined into one group with all their cuts."""
    index = ShapeIndex()
    for number, (rect, _) in enumerate(boxes):
        index.add("cut", rect, number)
    parent = list(range(len(boxes)))

    def root(number):
        while parent[number] != number:
            parent[number] = parent[parent[number]]
            number = parent[number]
        return number

    for bucket in index.buckets.values():
        for first, (rect, number) in enumerate(bucket):
            for other, other_number in bucket[first + 1:]:
                if rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]:
                    parent[root(number)] = root(other_number)

    members = defaultdict(list)
    for number in range(len(boxes)):
        members[root(number)].append(number)
    groups = []
    for group, numbers in members.items():
        rects = [boxes[number][0] for number in numbers]
        outline = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        payload = (group, sum(boxes[number][1] for number in numbers), outline)
        groups += [(rect, payload) for rect in rects]
    return groups


def net_shapes(block, net):
    """Metal and vias of one supply net, as the grid solver builds them."""
    dbu = block.getDbUnitsPerMicron()
    um = lambda x0, y0, x1, y1: (min(x0, x1) / dbu, min(y0, y1) / dbu, max(x0, x1) / dbu, max(y0, y1) / dbu)
    wires, vias = ShapeIndex(), ShapeIndex()
    counts = defaultdict(int)
    cut_boxes = defaultdict(list)

    # Special wires, and the metal and cuts of their vias
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                wires.add(box.getTechLayer().getName(), um(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                counts["wire"] += 1
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = 0
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() == "CUT":
                    cuts += 1
                    cut = layer.getName()
                elif layer.getType() == "ROUTING":
                    wires.add(layer.getName(), um(x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
            if not cuts:
                stop(f"via {via.getName()} on {net.getName()} has no cut")
            cut_boxes[cut].append((um(box.xMin(), box.yMin(), box.xMax(), box.yMax()), cuts))
            counts["via"] += 1
    for cut, boxes in cut_boxes.items():
        for rect, payload in via_groups(boxes):
            vias.add(cut, rect, payload)

    # Top-level pins, which the solver treats as wires
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                wires.add(box.getTechLayer().getName(), um(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                counts["pin"] += 1

    # Supply pins of cells, pads and macros
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getType() != "ROUTING":
                    continue
                low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                wires.add(box.getTechLayer().getName(), um(low.getX(), low.getY(), high.getX(), high.getY()))
                counts["instance pin"] += 1
    return wires, vias, counts


def cross_section(wires, layer, x0, y0, x1, y1):
    """Metal width across a segment, the narrowest the shapes allow."""
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    span = lambda rect: rect[3] - rect[1] if horizontal else rect[2] - rect[0]
    first, second = wires.at(layer, x0, y0), wires.at(layer, x1, y1)
    both = [rect for rect, _ in first if rect in {r for r, _ in second}]
    if both:
        return max(span(rect) for rect in both)
    if first and second:
        return min(max(span(rect) for rect, _ in first), max(span(rect) for rect, _ in second))
    return None


def metal_limit(layer, width_um):
    """Current limit in mA of a line of this width."""
    density, cap, narrow = SPEC_METAL[layer]
    if cap is not None and width_um <= narrow:
        return cap
    return density * width_um


def cut_layers(tech):
    """Cut layer between each pair of adjacent routing layers."""
    between, below = {}, None
    for layer in tech.getLayers():
        if layer.getType() == "ROUTING":
            below = layer.getName()
        elif layer.getType() == "CUT" and below:
            upper = layer.getUpperLayer()
            if upper is not None:
                between[(below, upper.getName())] = layer.getName()
    return between


def worst_items(rows, wires, vias, between, net_name):
    """Worst segment of each metal layer and worst via of each cut layer."""
    worst, unlimited, unmatched = {}, set(), defaultdict(int)
    via_current = defaultdict(float)

    def keep(layer, entry):
        if layer not in worst or entry["ratio"] > worst[layer]["ratio"]:
            worst[layer] = entry

    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        milliamperes = amperes * 1e3

        # Wire segment, against the narrowest metal along it
        if layer0 == layer1:
            if layer0 not in SPEC_METAL:
                unlimited.add(layer0)
                continue
            width = cross_section(wires, layer0, x0, y0, x1, y1)
            if width is None:
                unmatched[layer0] += 1
                continue
            limit = metal_limit(layer0, width)
            keep(layer0, {"ratio": milliamperes / limit, "value": milliamperes / width, "limit": limit / width,
                          "unit": "mA/um", "shape": f"{width:.2f} um wide", "x": (x0 + x1) / 2, "y": (y0 + y1) / 2})
            continue

        # Via branch, charged to the nearest via of its cut layer
        cut = between.get((layer0, layer1)) or between.get((layer1, layer0))
        if cut is None:
            problem(f"{net_name}: a resistor from {layer0} to {layer1} joins no adjacent layers")
            continue
        owner = vias.nearest(cut, (x0 + x1) / 2, (y0 + y1) / 2, VIA_REACH_UM)
        if owner is None:
            unmatched[cut] += 1
            continue
        via_current[(cut, owner)] += milliamperes

    # Spread each via's current evenly over its cuts
    for (cut, (_, cuts, rect)), milliamperes in via_current.items():
        if cut not in SPEC_CUT:
            unlimited.add(cut)
            continue
        per_cut = milliamperes / cuts
        keep(cut, {"ratio": per_cut / SPEC_CUT[cut], "value": per_cut, "limit": SPEC_CUT[cut], "unit": "mA/cut",
                   "shape": f"{cuts} cuts", "x": (rect[0] + rect[2]) / 2, "y": (rect[1] + rect[3]) / 2})

    for layer, count in sorted(unmatched.items()):
        problem(f"{net_name}: {count} {layer} resistors lie on no shape of the net, so their width or cuts are unknown")
    for layer in sorted((wires.layers() | vias.layers()) - set(worst) - unlimited - set(unmatched)):
        problem(f"{net_name}: the grid has shapes on {layer}, but the solver reported no current there")
    return worst, unlimited


def pad_feeds(block, net, rows):
    """Current that each core supply pad feeds into the grid, in mA."""
    dbu = block.getDbUnitsPerMicron()
    pads = [inst for inst in block.getInsts() if inst.getMaster().getName() == PAD_MASTERS[net.getName()]]
    if not pads:
        stop(f"the design has no {PAD_MASTERS[net.getName()]} pad")

    def gap(inst, rect):
        box = inst.getBBox()
        return (max(box.xMin() / dbu - rect[2], rect[0] - box.xMax() / dbu, 0)
                + max(box.yMin() / dbu - rect[3], rect[1] - box.yMax() / dbu, 0))

    # A source is a top-level pin. Its current is what crosses the pin's edge.
    feeds = defaultdict(float)
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                rect = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
                pad = min(pads, key=lambda inst: gap(inst, rect)).getName()
                inside = lambda x, y: rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                feeds[pad] += sum(amperes for _, x0, y0, _, x1, y1, amperes in rows
                                  if inside(x0, y0) != inside(x1, y1)) * 1e3
    if not feeds:
        stop(f"{net.getName()} has no top-level pin to feed the grid")
    missing = sorted({inst.getName() for inst in pads} - set(feeds))
    if missing:
        problem(f"{net.getName()}: no top-level pin lies at pads {' '.join(missing)}")
    return feeds


def check_net(block, net_name, folder, temperature, between, supply):
    say(f"{net_name}: reading the solver's log and currents from {folder}")
    log = read_log(folder / f"{net_name}.log")
    rows = read_currents(folder / f"{net_name}.current.csv", log["resistors"])
    say(f"{net_name}: {len(rows)} resistors, {log['watts'] * 1e3:.1f} mW")

    net = block.findNet(net_name)
    if net is None:
        stop(f"the database has no net {net_name}")
    wires, vias, counts = net_shapes(block, net)
    say(f"{net_name}: " + ", ".join(f"{count} {kind} shapes" for kind, count in counts.items()))
    worst, unlimited = worst_items(rows, wires, vias, between, net_name)

    # Verdict of each layer and via
    items = []
    for layer in sorted(set(worst) | unlimited, key=layer_order(block)):
        if layer not in worst:
            items.append((layer, "", "", "", "", "unchecked: no limit in the kit"))
            continue
        entry = worst[layer]
        if entry["ratio"] > 1:
            verdict = "MISS"
        elif temperature > SPEC_CELSIUS:
            verdict = f"unchecked: the kit gives {SPEC_CELSIUS:.0f} C limits only"
        else:
            verdict = "ok"
        items.append((layer, f"{entry['value']:.3f} {entry['unit']}", f"{entry['x']:.1f}, {entry['y']:.1f} ({entry['shape']})",
                      f"{entry['limit']:.3f} {entry['unit']}", f"{entry['ratio']:.3f}", verdict))

    # Pads, whose sum must match the solver's total
    feeds = pad_feeds(block, net, rows)
    total = sum(feeds.values())
    expected = log["watts"] / supply * 1e3
    say(f"{net_name}: pads feed {total:.2f} mA, the solver drew {expected:.2f} mA")
    if abs(total - expected) > PAD_SUM_TOLERANCE * expected:
        problem(f"{net_name}: pad currents add up to {total:.2f} mA, not the {expected:.2f} mA of the solver")
    pad_rows = [(pad, f"{milliamperes:.2f}", f"{milliamperes / total:.1%}", "none", "unchecked: no rating in the kit")
                for pad, milliamperes in sorted(feeds.items())]
    return items, pad_rows, total, expected


def layer_order(block):
    order = {layer.getName(): number for number, layer in enumerate(block.getDataBase().getTech().getLayers())}
    return lambda name: order.get(name, len(order))


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(headings), rule] + [line(row) for row in rows] + [rule]


def limit_table(lef_limits):
    """Rows of the limits used, with the technology LEF read against them."""
    rows = []
    for layer in list(SPEC_METAL) + list(SPEC_CUT):
        if layer in SPEC_METAL:
            spec, cap, narrow = SPEC_METAL[layer]
            unit, lines = "mA/um", f"{cap:g} mA up to {narrow:g} um" if cap else ""
        else:
            spec, unit, lines = SPEC_CUT[layer], "mA/cut", ""
        lef = lef_limits.get(layer)
        if lef is None:
            against = "not in the LEF"
        elif abs(lef - spec) < 1e-9:
            against = "same"
        else:
            against = "DIFFERENT"
            problem(f"the LEF gives {layer} {lef:g} {unit}, the specification {spec:g} {unit}")
        rows.append((layer, f"{spec:g} {unit}", lines or "none", "specification 2.15",
                     "none" if lef is None else f"{lef:g} {unit}", against))
    return rows


LIMIT_HEADINGS = ["Layer", f"Limit at {SPEC_CELSIUS:.0f} C", "Narrow lines", "Source", "LEF", "LEF against it"]
ITEM_HEADINGS = ["Item", "Worst", "Where (um)", "Limit", "Ratio", "Verdict"]
PAD_HEADINGS = ["Pad", "Current (mA)", "Share", "Rating", "Verdict"]


def main():
    parser = argparse.ArgumentParser(description="Worst current density of each grid layer and via against the kit's limits")
    parser.add_argument("ir", type=Path, help="sign-off IR folder with the VDD and VSS current files and logs")
    parser.add_argument("odb", type=Path, help="final database")
    parser.add_argument("--report", type=Path, required=True, help="reStructuredText report to write")
    parser.add_argument("--temperature", type=float, default=125.0, help="junction temperature to check at, C")
    args = parser.parse_args()

    # Limits
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        stop("PDK_ROOT is not set")
    limit_rows = limit_table(read_lef_limits(Path(pdk) / TECH_LEF))
    say(f"limits of the {SPEC_TITLE}")
    for row in table(LIMIT_HEADINGS, limit_rows):
        say(row)
    if args.temperature > SPEC_CELSIUS:
        say(f"note: the kit gives no limit at {args.temperature:.0f} C, so an item within its {SPEC_CELSIUS:.0f} C limit "
            f"is unchecked and one over it is a miss")

    # Database
    say(f"reading {args.odb}")
    if not args.odb.is_file():
        stop(f"no database {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        stop(f"{args.odb} holds no design")

    # Both nets, at the supply of the power net because the ground net's log gives 0 V
    supply = read_log(args.ir / f"{NETS[0]}.log")["volts"]
    if supply <= 0:
        stop(f"the {NETS[0]} log gives a supply of {supply} V")
    between = cut_layers(db.getTech())
    results = {net_name: check_net(block, net_name, args.ir, args.temperature, between, supply) for net_name in NETS}

    # Tables and report
    lines = ["Grid current density", "====================", "",
             f"This report was written by ``scripts/grid_current.py`` from ``{args.odb.name}`` and the solver results "
             f"in ``{args.ir}``, checked at {args.temperature:.0f} C.",
             f"The limits are those of the {SPEC_TITLE}, and the technology LEF is compared with them.",
             "Each wire segment is divided by the narrowest metal width along it. Each via carries the solver branches "
             f"within {VIA_REACH_UM:.0f} um, spread evenly over its cuts.",
             f"The kit gives no current-density limit above {SPEC_CELSIUS:.0f} C, so the grid at the 125 C of the "
             "slow corner is unchecked.", ""]
    lines += table(LIMIT_HEADINGS, limit_rows) + [""]
    misses, unchecked, checked = [], [], 0
    for net_name, (items, pad_rows, total, expected) in results.items():
        for row in table(ITEM_HEADINGS, items) + table(PAD_HEADINGS, pad_rows):
            say(f"{net_name}: {row}")
        lines += [net_name, "-" * len(net_name), "", f"The pads feed {total:.2f} mA, and the solver drew {expected:.2f} mA.", ""]
        lines += table(ITEM_HEADINGS, items) + [""] + table(PAD_HEADINGS, pad_rows) + [""]
        for item in items + pad_rows:
            if item[-1] == "MISS":
                misses.append(f"{net_name} {item[0]}")
            elif item[-1].startswith("unchecked"):
                unchecked.append(f"{net_name} {item[0]}")
            else:
                checked += 1
    if problems:
        lines += ["Errors", "------", ""] + [f"- {text}" for text in problems] + [""]
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    say(f"wrote {args.report}")

    # Verdict
    summary = f"{checked} items within their limits, {len(unchecked)} unchecked, {len(misses)} over"
    if problems:
        say(f"FAIL, {len(problems)} errors; {summary}")
        sys.exit(2)
    if misses:
        say(f"FAIL, {summary}: {' '.join(misses)}")
        sys.exit(1)
    if not checked:
        say(f"FAIL, nothing could be checked; {summary}")
        sys.exit(3)
    say(f"PASS, {summary}")


main()
