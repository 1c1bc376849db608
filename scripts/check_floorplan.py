#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which brings the database reader
    openroad = shutil.which("openroad")
    if not openroad:
        sys.exit("check_floorplan: FAIL, openroad is not on the path")
    os.execv(openroad, [openroad, "-python", "-exit", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import spares_used

# Floorplan targets
CORE_ASPECT = (1.35, 1.45)
# Cells and SRAMs over the core: 53% at the floorplan, plus placement buffers
PLACED_UTILIZATION = (0.50, 0.60)
HALO_UM = 10.0
CHANNEL_UM = 40.0
ALIGN_LIFT_UM = 260.0
CHAINS = 8
SIGNAL_LAYERS = ("Metal2", "Metal5")
ROOT_GATES = 15
ROOT_GATE_SPREAD_UM = 60.0
ROOT_ENABLE_UM = 50.0
SPARE_CLUSTERS = (80, 120)
SPARE_REACH_UM = 110.0
SPARE_KIT = spares_used.KIT
# Up to three used spare flip-flops may join one chain
USED_CHAIN_SPREAD = 4
# Cells that repair puts on scan and scan-enable nets
REPEATER = re.compile(r"sg13g2_(buf|clkbuf|dlygate4sd\d)_\d+$")

# Pad map: west and east from top to bottom, north and south from west to east
PADS = {
    "west": ["adc_clk"] + [f"adc_a_data_{i}" for i in range(11, -1, -1)] + ["vdd_w0", "vss_w0"]
            + [f"adc_b_data_{i}" for i in range(11, -1, -1)],
    "north": [f"adc_aux_data_{i}" for i in range(9, -1, -1)] + ["vdd_n0", "vss_n0", "spi_sck", "spi_cs_n", "spi_mosi", "spi_miso"],
    "east": ["vdd_e0", "vss_e0", "iovdd_e0", "iovss_e0"] + [f"out_data_{i}" for i in range(15, 7, -1)]
            + ["out_clk", "out_valid", "out_frame", "iovdd_e1", "iovss_e1"] + [f"out_data_{i}" for i in range(7, -1, -1)],
    "south": ["rst_n", "sweep_sync", "vdd_s0", "vss_s0", "iovdd_s0", "iovss_s0", "vdd_s1", "vss_s1", "irq", "scan_en", "test_mode"],
}

# Orientation and pin edge of each SRAM, by role
MACROS = {
    "hist_ram": ("R0", "down"),
    "bank_ram0": ("R0", "down"),
    "bank_ram1": ("R0", "down"),
    "bank_ram2": ("MX", "up"),
    "bank_ram3": ("MX", "up"),
    "obuf_ram": ("MX", "up"),
    "align_ram": ("MX", "up"),
}

misses = []


def check(ok, what, detail=""):
    print(f"check_floorplan: {'ok  ' if ok else 'MISS'} {what}" + (f" ({detail})" if detail else ""))
    if not ok:
        misses.append(what)


def flow_setting(name):
    match = re.search(rf"^export {name}\s*\??=\s*(.+)$", (ROOT / "flow/config.mk").read_text(), re.M)
    return match[1].strip() if match else None


def main(path, used_path=None):
    db = odb.dbDatabase.create()
    if not path.endswith(".odb") or not Path(path).is_file():
        sys.exit(f"check_floorplan: FAIL, {path} is no placed database")
    try:
        used = spares_used.read(used_path) if used_path else None
    except spares_used.ListError as error:
        sys.exit(f"check_floorplan: FAIL, {error}")
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    um = lambda value: value / dbu
    print(f"check_floorplan: {path}")

    # Routed databases are past the clock tree, which moves the root gates
    routed = any(net.getWire() for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))
    if routed:
        print("check_floorplan: routed database")
    if used is not None:
        print(f"check_floorplan: {len(used)} used spare cells listed in {used_path}")

    # Die and core
    core_w, core_h = um(core.dx()), um(core.dy())
    check(CORE_ASPECT[0] <= core_h / core_w <= CORE_ASPECT[1], "core taller than wide by 1.35 to 1.45",
          f"{core_w:.1f} x {core_h:.1f} um, {core_h / core_w:.3f}")
    core_um = [float(value) for value in (flow_setting("CORE_AREA") or "").split()]
    actual = [um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())]
    check(len(core_um) == 4 and all(abs(a - b) < 0.01 for a, b in zip(core_um, actual)), "core as flow/config.mk sets it",
          " ".join(f"{value:.2f}" for value in actual))
    die_um = [float(value) for value in (flow_setting("DIE_AREA") or "").split()]
    check(die_um == [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())], "die as flow/config.mk sets it",
          f"{um(die.dx()):.0f} x {um(die.dy()):.0f} um")

    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if inst.getMaster().isCore() and not inst.getMaster().isFiller()]

    # Utilization
    unplaced = [inst.getName() for inst in cells + macros if not inst.isPlaced()]
    check(not unplaced, "every cell and macro placed", f"{len(unplaced)} unplaced" if unplaced else f"{len(cells)} cells")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros) / dbu ** 2
    utilization = area / (core_w * core_h)
    check(PLACED_UTILIZATION[0] <= utilization <= PLACED_UTILIZATION[1],
          f"placed utilization {PLACED_UTILIZATION[0]:.0%} to {PLACED_UTILIZATION[1]:.0%}", f"{utilization:.1%}")

    # Macros: roles, orientation, pin edge, bands
    roles = {}
    for inst in macros:
        match = re.search(r"(hist_ram|align_ram|obuf_ram|bank_ram\d)", inst.getName())
        roles[match[1] if match else inst.getName()] = inst
    check(sorted(roles) == sorted(MACROS), "seven SRAMs found by role", " ".join(sorted(roles)))
    boxes = {}
    for role, (orient, edge) in MACROS.items():
        inst = roles.get(role)
        if not inst:
            continue
        box = inst.getBBox()
        boxes[role] = box
        check(inst.getOrient() == orient, f"{role} orientation {orient}", inst.getOrient())
        pins = [shape.yMin() for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"
                for mpin in mterm.getMPins() for shape in mpin.getGeometry()]
        low = sum(1 for y in pins if y < inst.getMaster().getHeight() / 2)
        facing = ("down" if low > len(pins) / 2 else "up") if inst.getOrient() == "R0" else ("up" if low > len(pins) / 2 else "down")
        check(facing == edge, f"{role} pins face {edge}, toward its logic", facing)
    if len(boxes) == len(MACROS):
        row_height = block.getRows()[0].getSite().getHeight()
        check(core.yMax() - boxes["hist_ram"].yMax() < row_height, "hist_ram on the north edge")
        check(boxes["obuf_ram"].yMin() == core.yMin() and boxes["obuf_ram"].xMax() > core.xMax() - row_height,
              "obuf_ram on the south edge at the east")
        check(um(boxes["align_ram"].yMin() - core.yMin()) >= ALIGN_LIFT_UM and boxes["align_ram"].xMin() == core.xMin(),
              f"align_ram at the west, {ALIGN_LIFT_UM:.0f} um or more above the south edge",
              f"{um(boxes['align_ram'].yMin() - core.yMin()):.1f} um")
        banks = [boxes[f"bank_ram{i}"] for i in range(4)]
        check(min(box.xMin() for box in banks) >= core.xMin() + core.dx() / 3, "banks in the east two thirds")
        check(banks[0].yMin() > banks[2].yMax() and banks[1].yMin() > banks[3].yMax(), "upper bank pair above the lower pair")
        gaps = []
        names = list(boxes)
        for i, first in enumerate(names):
            for second in names[i + 1:]:
                a, b = boxes[first], boxes[second]
                gaps.append(max(b.xMin() - a.xMax(), a.xMin() - b.xMax(), b.yMin() - a.yMax(), a.yMin() - b.yMax()))
        check(um(min(gaps)) >= CHANNEL_UM, f"channels between macros of {CHANNEL_UM:.0f} um or more", f"narrowest {um(min(gaps)):.1f} um")

    # Keep-outs around the macros
    halo = round(HALO_UM * dbu)
    crowded = []
    for inst in cells:
        box = inst.getBBox()
        for role, macro in boxes.items():
            if (box.xMax() > macro.xMin() - halo and box.xMin() < macro.xMax() + halo
                    and box.yMax() > macro.yMin() - halo and box.yMin() < macro.yMax() + halo):
                crowded.append(f"{inst.getName()} at {role}")
    check(not crowded, f"no cell within {HALO_UM:.0f} um of a macro", ", ".join(crowded[:3]))

    # Pad sides and order
    pads = {inst.getName()[len("u_pad_"):]: inst for inst in insts if inst.getMaster().isPad() and inst.getName().startswith("u_pad_")}
    for side, expected in PADS.items():
        centre = {name: pads[name].getBBox() for name in expected if name in pads}
        missing = [name for name in expected if name not in pads]
        check(not missing, f"{side} pads present", " ".join(missing))
        if missing:
            continue
        if side in ("west", "east"):
            on_side = all((box.xMax() < core.xMin()) if side == "west" else (box.xMin() > core.xMax()) for box in centre.values())
            order = sorted(expected, key=lambda name: -centre[name].yMin())
        else:
            on_side = all((box.yMin() > core.yMax()) if side == "north" else (box.yMax() < core.yMin()) for box in centre.values())
            order = sorted(expected, key=lambda name: centre[name].xMin())
        check(on_side, f"{side} pads on the {side} side")
        check(order == expected, f"{side} pads in plan order")
    extra = sorted(set(pads) - {name for names in PADS.values() for name in names})
    check(not extra, "no pad outside the pad map", " ".join(extra))

    # Fillers beside every supply pad
    fillers = [inst.getBBox() for inst in insts if inst.getMaster().getName().startswith("sg13g2_Filler")]
    bare = []
    for name, inst in pads.items():
        if not re.match(r"(io)?v(dd|ss)_", name):
            continue
        box = inst.getBBox()
        upright_row = box.xMax() - box.xMin() > box.yMax() - box.yMin()
        for side in (-1, 1):
            if upright_row:
                probe = (box.xMin() + 1, box.yMax() + 1, box.xMax() - 1, box.yMax() + 2) if side > 0 else (box.xMin() + 1, box.yMin() - 2, box.xMax() - 1, box.yMin() - 1)
            else:
                probe = (box.xMax() + 1, box.yMin() + 1, box.xMax() + 2, box.yMax() - 1) if side > 0 else (box.xMin() - 2, box.yMin() + 1, box.xMin() - 1, box.yMax() - 1)
            if not any(f.xMin() <= probe[0] and f.yMin() <= probe[1] and f.xMax() >= probe[2] and f.yMax() >= probe[3] for f in fillers):
                bare.append(name)
    check(not bare, "an I/O filler on both sides of every supply pad", " ".join(sorted(set(bare))))

    # Scan chains
    # Spare flip-flops stay out of the chains, with their scan pins tied low,
    # until the list of used spares names them
    listed = set(used or ())
    flops = [inst for inst in insts if re.match(r"sg13g2_s?dfrbpq?_\d", inst.getMaster().getName())
             and (not inst.getName().startswith("spare_") or inst.getName() in listed)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sd")]
    check(not plain, "every flop a scan flop", f"{len(plain)} plain flops" if plain else f"{len(flops)} scan flops")
    scan_en = pads["scan_en"].findITerm("p2c").getNet() if "scan_en" in pads else None
    off = [inst.getName() for inst in insts if inst.getMaster().getName() in ("sg13g2_slgcp_1",) or inst.getMaster().getName().startswith("sg13g2_sdfrbp")
           if (not inst.getName().startswith("spare_") or inst.getName() in listed)
           and not reaches(inst.findITerm("SCE"), scan_en)]
    check(not off, "scan_en reaches every scan flop and clock gate", " ".join(off[:3]))
    lengths, chained = [], set()
    for chain in range(CHAINS):
        head = pads.get(f"adc_a_data_{chain}")
        tail = pads.get(f"out_data_{chain}")
        if not head or not tail:
            check(False, f"chain {chain} pads present")
            continue
        tail_mux = driver_behind_buffers(tail.findITerm("c2p").getNet())
        net, count, last, ok = head.findITerm("p2c").getNet(), 0, None, False
        while net is not None and count <= len(flops):
            step = [term for term in loads(net) if term.getMTerm().getName() in ("SCD", "A1")
                    and (term.getMTerm().getName() == "SCD" or term.getInst() == tail_mux)]
            if len(step) != 1:
                break
            if step[0].getInst() == tail_mux:
                ok = True
                break
            last = step[0].getInst()
            chained.add(last.getName())
            count += 1
            net = last.findITerm("Q").getNet()
        ends_on_sync = last is not None and re.search(r"sync[^/]*[./]meta", last.getName())
        check(ok, f"chain {chain} runs from adc_a_data[{chain}] to the mux of out_data[{chain}]", f"{count} flops")
        check(not ends_on_sync, f"chain {chain} does not end on a synchronizer's first stage", last.getName() if last else "")
        lengths.append(count)
    check(len(chained) == len(flops), "every scan flop in a chain", f"{len(chained)} of {len(flops)}")
    if lengths and used is None:
        check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop", f"{min(lengths)} to {max(lengths)}")
    elif lengths:
        check(max(lengths) - min(lengths) <= USED_CHAIN_SPREAD, f"chains balanced within {USED_CHAIN_SPREAD} flops",
              f"{min(lengths)} to {max(lengths)}")

    # Root clock gates at the core centre, each beside its enable register
    # The flow frees the gates for the clock tree, which moves each to its
    # sinks, so a routed database is checked for the gates and registers only.
    centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
    gates = [inst for inst in insts if re.search(r"u_gate_[a-z_]+\.u_gate\.u_cell$", inst.getName())]
    far = []
    for gate in gates:
        gx, gy = gate.getLocation()
        if not routed and max(abs(gx - centre[0]), abs(gy - centre[1])) > ROOT_GATE_SPREAD_UM * dbu:
            far.append(gate.getName())
        prefix = gate.getName()[: -len(".u_gate.u_cell")]
        registers = [inst for inst in insts if inst.getName().startswith(prefix + ".enable") and inst.getMaster().isSequential()]
        if len(registers) != 1:
            far.append(prefix + " (no enable register)")
            continue
        rx, ry = registers[0].getLocation()
        if not routed and abs(rx - gx) + abs(ry - gy) > ROOT_ENABLE_UM * dbu:
            far.append(registers[0].getName())
    check(len(gates) == ROOT_GATES, f"{ROOT_GATES} root clock gates", f"{len(gates)} found")
    if routed:
        print("check_floorplan: skip root gate and enable register positions, since the clock tree moves the gates")
        check(not far, "every root gate has its enable register", " ".join(far[:3]))
    else:
        check(not far, f"root gates within {ROOT_GATE_SPREAD_UM:.0f} um of the core centre, enable registers within {ROOT_ENABLE_UM:.0f} um",
              " ".join(far[:3]))

    # Check the used spares against the design
    if used is not None:
        wrong = spares_used.problems(block, used)
        check(not wrong, "every used spare present with its listed master and no longer tied",
              "; ".join(wrong[:3]) if wrong else f"{len(used)} cells")

    check_spares(block, insts, boxes, core, dbu, used or {}, routed)

    # Signal layers
    layers = (flow_setting("MIN_ROUTING_LAYER"), flow_setting("MAX_ROUTING_LAYER"))
    check(layers == SIGNAL_LAYERS, "flow routes signals on Metal2 to Metal5", " to ".join(map(str, layers)))
    grt = (ROOT / "flow/layers.tcl").read_text()
    check("set_routing_layers -signal Metal2-Metal5" in grt, "global routing set to Metal2-Metal5")
    tech = db.getTech()
    top = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or not net.getWire():
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.append(net.getName())
                break
    check(not high, "no signal wire above Metal5", " ".join(high[:3]))

    if misses:
        print(f"check_floorplan: FAIL, {len(misses)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


def tapeout_flow():
    """Whether the flow adds spare and decap cells, from the environment or flow/config.mk."""
    value = os.environ.get("TAPEOUT_FLOW") or flow_setting("TAPEOUT_FLOW") or "0"
    return value.strip() == "1"


def check_spares(block, insts, boxes, core, dbu, used, routed):
    """Spare clusters: kit, count, spread, keep-outs, ties and open outputs."""
    spares = [inst for inst in insts if inst.getName().startswith("spare_")]
    if not tapeout_flow():
        check(not spares, "no spare cells with TAPEOUT_FLOW off", f"{len(spares)} found")
        print("check_floorplan: skip spare count, kit and spread, since TAPEOUT_FLOW is off")
        return
    clusters = {}
    misnamed = []
    for inst in spares:
        match = re.fullmatch(r"(spare_c\d+_r\d+|spare_g\d+)_([a-z0-9]+)", inst.getName())
        if not match or SPARE_KIT.get(match[2]) != inst.getMaster().getName():
            misnamed.append(inst.getName())
            continue
        clusters.setdefault(match[1], {})[match[2]] = inst

    # Count used cells that the change renamed in the cluster they came from
    for name, row in used.items():
        inst = block.findInst(name)
        if inst is None or name.startswith("spare_"):
            continue
        if row["kind"] in clusters.setdefault(row["cluster"], {}):
            misnamed.append(f"{name} (a second {row['kind']} in {row['cluster']})")
            continue
        clusters[row["cluster"]][row["kind"]] = inst
    check(not misnamed, "every spare cell named by cluster and kit", " ".join(misnamed[:3]))
    partial = [name for name, cells in clusters.items() if set(cells) != set(SPARE_KIT)]
    check(not partial, f"every spare cluster holds the kit of {len(SPARE_KIT)} cells", " ".join(partial[:3]))
    in_use = {}
    for name, row in used.items():
        in_use.setdefault(row["cluster"], []).append(row["kind"])
    if in_use:
        print(f"check_floorplan: {len(in_use)} spare clusters partly used: "
              + ", ".join(f"{cluster} ({' '.join(sorted(kinds))})" for cluster, kinds in sorted(in_use.items())))
    check(SPARE_CLUSTERS[0] <= len(clusters) <= SPARE_CLUSTERS[1],
          f"{SPARE_CLUSTERS[0]} to {SPARE_CLUSTERS[1]} spare clusters", f"{len(clusters)} clusters, {len(spares)} cells")

    # Ties, open outputs and dont_touch
    # The flow lifts every dont_touch mark before the clock tree, so a routed
    # database keeps the marks on the tie nets only.
    if routed:
        print("check_floorplan: skip the spare gates' dont_touch marks, which the flow lifts before the clock tree")
    wrong = []
    for name, cells in clusters.items():
        low = cells.get("tielo") and cells["tielo"].findITerm("L_LO").getNet()
        members = {inst.getName() for inst in cells.values()}
        for kind, inst in cells.items():
            if inst.getName() in used:
                continue
            for term in inst.getITerms():
                if term.getSigType() in ("POWER", "GROUND"):
                    continue
                net = term.getNet()
                if term.isInputSignal() and (low is None or net is None or net.getName() != low.getName()):
                    wrong.append(f"{inst.getName()}/{term.getMTerm().getName()} not tied low")
                if term.isOutputSignal() and kind != "tielo" and net is not None:
                    wrong.append(f"{inst.getName()}/{term.getMTerm().getName()} not open")
            if not routed and inst.isDoNotTouch() != (kind != "dff"):
                wrong.append(f"{inst.getName()} dont_touch {inst.isDoNotTouch()}")
        if low is not None and any(term.isInputSignal() and term.getInst().getName() not in members
                                   for term in low.getITerms()):
            wrong.append(f"{low.getName()} reaches a cell outside its cluster")
        if low is not None and routed and not low.isDoNotTouch():
            wrong.append(f"{low.getName()} dont_touch False")
    check(not wrong, "spare inputs tied to their cluster's tie-low, outputs open, "
          + ("tie nets dont_touch" if routed else "gates dont_touch"), "; ".join(wrong[:3]))

    # Keep-outs
    keepouts = [blockage.getBBox() for blockage in block.getBlockages()] + list(boxes.values())
    inside = [inst.getName() for inst in spares for box in keepouts
              if inst.getBBox().xMax() > box.xMin() and inst.getBBox().xMin() < box.xMax()
              and inst.getBBox().yMax() > box.yMin() and inst.getBBox().yMin() < box.yMax()]
    check(not inside, "no spare cell in a macro halo or a channel", " ".join(inside[:3]))

    # Spread over the standard-cell area, sampled every 10 um
    centres = []
    for cells in clusters.values():
        xs = [inst.getBBox().xMin() for inst in cells.values()] + [inst.getBBox().xMax() for inst in cells.values()]
        ys = [inst.getBBox().yMin() for inst in cells.values()] + [inst.getBBox().yMax() for inst in cells.values()]
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    sample = round(10 * dbu)
    farthest, where = 0.0, None
    for x in range(core.xMin() + sample // 2, core.xMax(), sample):
        for y in range(core.yMin() + sample // 2, core.yMax(), sample):
            if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in keepouts):
                continue
            nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres), default=float("inf"))
            if nearest > farthest:
                farthest, where = nearest, (x, y)
    detail = f"{farthest / dbu:.1f} um at ({where[0] / dbu:.0f}, {where[1] / dbu:.0f})" if where else "no cell area"
    check(where is not None and farthest <= SPARE_REACH_UM * dbu,
          f"every point of the cell area within {SPARE_REACH_UM:.0f} um of a spare cluster", detail)


def loads(net):
    """Input pins on the net, looking through buffers that repair added."""
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        master = term.getInst().getMaster().getName()
        if REPEATER.match(master):
            output = term.getInst().findITerm("X").getNet()
            if output is not None:
                found.extend(loads(output))
        else:
            found.append(term)
    return found


def driver_behind_buffers(net):
    """The cell that drives the net, looking back through buffers."""
    inst = net.getFirstOutput().getInst()
    while REPEATER.match(inst.getMaster().getName()):
        inst = inst.findITerm("A").getNet().getFirstOutput().getInst()
    return inst


def reaches(term, source):
    """Whether the pin's net is the source net or hangs off it through buffers."""
    net = term.getNet() if term else None
    while net is not None:
        if net == source:
            return True
        driver = net.getFirstOutput()
        if driver is None or not REPEATER.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Floorplan and scan check on a placed or routed database")
    parser.add_argument("odb", help="placed or final database")
    parser.add_argument("--spares-used", metavar="FILE", help="list of the spare cells that a change connected (CSV)")
    args = parser.parse_args()
    main(args.odb, args.spares_used)
