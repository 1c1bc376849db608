# SRAM floorplan

import math
import re
import sys

import odb

# Least gap between two macros, and the cell keep-out around each
CHANNEL = 40.0
HALO = 10.0

# Channels up to this width carry only wires: cells placed in them left the
# global router one track short at their mouths
NARROW_CHANNEL = 80.0

# align_ram sits this far above the core's south edge, so that obuf_ram fits
# beside it with a full channel between them
ALIGN_LIFT = 260.0

# Room east of hist_ram for the SPI slave under its pads
HIST_EAST_ROOM = 100.0

# Wire channel between the bank block and the core's east edge. With the
# banks on the edge, nets between logic north and south of the block
# detoured round its west end (32 nets over 1,000 um longer than their
# half-perimeter in run make_converge); with this channel, 6 (run ch60).
EAST_CHANNEL = 60.0

# Spare core height between the macros of the east column, in the order
# estimator band (under hist_ram), corrector channel (between the bank rows)
# and interpolator band (above obuf_ram)
BAND_SHARES = (0.45, 0.25, 0.30)

ROLES = ("hist_ram", "align_ram", "obuf_ram", "bank_ram0", "bank_ram1", "bank_ram2", "bank_ram3")


def find_macros(block):
    """Each SRAM by its role, from the instance names."""
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(hist_ram|align_ram|obuf_ram|bank_ram\d)", inst.getName())
        if not match or match[1] in found:
            sys.exit(f"floorplan: no single role for macro {inst.getName()}")
        found[match[1]] = inst
    missing = [role for role in ROLES if role not in found]
    if missing:
        sys.exit(f"floorplan: macros not found: {' '.join(missing)}")
    return found


def main(odb_path, tcl_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    x0, y0 = core.xMin() / dbu, core.yMin() / dbu
    width, height = core.dx() / dbu, core.dy() / dbu
    row = block.getRows()[0].getSite()
    site_width, row_height = row.getWidth() / dbu, row.getHeight() / dbu
    macros = find_macros(block)

    def size(role):
        master = macros[role].getMaster()
        return master.getWidth() / dbu, master.getHeight() / dbu

    hist_w, hist_h = size("hist_ram")
    bank_w, bank_h = size("bank_ram0")
    obuf_w, obuf_h = size("obuf_ram")

    # Split the spare height of the east column
    spare = height - hist_h - 2 * bank_h - obuf_h
    estimator_band, corrector_channel, interp_band = (share * spare for share in BAND_SHARES)
    print(f"floorplan: core {width:.1f} x {height:.1f} um, east column spare {spare:.1f} um: "
          f"estimator {estimator_band:.1f}, corrector {corrector_channel:.1f}, interpolators {interp_band:.1f}")

    # Positions in core coordinates; R0 has the pins at the bottom, MX at the top
    east_x = math.floor((width - bank_w - EAST_CHANNEL) / site_width) * site_width
    west_x = east_x - CHANNEL - bank_w
    upper_y = height - hist_h - estimator_band - bank_h
    lower_y = upper_y - corrector_channel - bank_h
    places = {
        "hist_ram": (width - HIST_EAST_ROOM - hist_w, height - hist_h, "R0"),
        "bank_ram0": (west_x, upper_y, "R0"),
        "bank_ram1": (east_x, upper_y, "R0"),
        "bank_ram2": (west_x, lower_y, "MX"),
        "bank_ram3": (east_x, lower_y, "MX"),
        "obuf_ram": (width - obuf_w, 0.0, "MX"),
        "align_ram": (0.0, ALIGN_LIFT, "MX"),
    }

    # Snap west and up to the site and row grid, which keeps every macro
    # inside the core and every channel at least as wide as planned
    boxes = {}
    for role, (x, y, orient) in places.items():
        w, h = size(role)
        x = math.floor(round(x / site_width, 6)) * site_width
        y = min(math.ceil(round(y / row_height, 6)) * row_height, math.floor((height - h) / row_height) * row_height)
        boxes[role] = (x0 + x, y0 + y, x0 + x + w, y0 + y + h, orient)

    # Check the channels
    roles = list(boxes)
    for i, first in enumerate(roles):
        for second in roles[i + 1:]:
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap = max(gap_x, gap_y)
            if gap < CHANNEL:
                sys.exit(f"floorplan: {first} and {second} are {gap:.1f} um apart, under {CHANNEL} um")

    # Write the placement and the keep-outs
    with open(tcl_path, "w") as out:
        out.write("# SRAM placement, written by flow/floorplan.py\n")
        for role, (lx, ly, ux, uy, orient) in boxes.items():
            name = macros[role].getName()
            out.write(f"place_macro -macro_name {{{name}}} -location {{{lx:.3f} {ly:.3f}}} -orientation {orient} -exact\n")
            keep = [max(lx - HALO, x0), max(ly - HALO, y0), min(ux + HALO, x0 + width), min(uy + HALO, y0 + height)]
            keep = " ".join(str(round(value * dbu)) for value in keep)
            out.write(f"odb::dbBlockage_create [ord::get_db_block] {keep}\n")
            print(f"floorplan: {role:10s} {name:40s} {orient:3s} at ({lx:8.2f}, {ly:8.2f})")

        # Keep cells out of the channel east of the bank block
        east = max(boxes[r][2] for r in ("bank_ram1", "bank_ram3"))
        low = min(boxes[r][1] for r in ("bank_ram1", "bank_ram3"))
        high = max(boxes[r][3] for r in ("bank_ram1", "bank_ram3"))
        box = " ".join(str(round(value * dbu)) for value in (east, low, x0 + width, high))
        out.write(f"[odb::dbBlockage_create [ord::get_db_block] {box}] setSoft\n")
        print(f"floorplan: soft blockage over the {x0 + width - east:.1f} um channel east of the banks")

        # Keep cells out of the narrow channels between facing macros
        for i, first in enumerate(roles):
            for second in roles[i + 1:]:
                a, b = sorted((boxes[first], boxes[second]))
                low, high = max(a[1], b[1]), min(a[3], b[3])
                gap = b[0] - a[2]
                if high <= low or gap <= 0 or gap > NARROW_CHANNEL:
                    continue
                box = " ".join(str(round(value * dbu)) for value in (a[2], low, b[0], high))
                out.write(f"[odb::dbBlockage_create [ord::get_db_block] {box}] setSoft\n")
                print(f"floorplan: soft blockage over the {gap:.1f} um channel between {first} and {second}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python floorplan.py DESIGN.odb PLACEMENT.tcl")
    main(sys.argv[1], sys.argv[2])
