#!/usr/bin/env python3
# Metal1 branch currents near one point
import argparse
import csv
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def say(text):
    print(f"near_point: {text}", flush=True)


def read_rows(path):
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            sys.exit(f"near_point: FAIL, {path} does not begin with the solver's header")
        for fields in reader:
            yield fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]), float(fields[5]), float(fields[6]) * 1e3


def main():
    parser = argparse.ArgumentParser(description="Metal1 branch currents of a ground grid near one point")
    parser.add_argument("csv", type=Path, nargs="+", help="current files of the solver")
    parser.add_argument("--at", type=float, nargs=2, default=(536.1, 1266.1), help="point in um")
    parser.add_argument("--rail", type=float, nargs=2, default=(1265.3, 1267.4), help="y band of the rail in um")
    parser.add_argument("--cuts", type=float, nargs="+", default=(515.0, 529.0, 534.1, 536.1, 540.1, 555.0),
                        help="x positions where the rail's crossing current is summed")
    args = parser.parse_args()
    x, y = args.at
    low, high = args.rail

    for path in args.csv:
        if not path.is_file():
            sys.exit(f"near_point: FAIL, no current file {path}")
        say(f"reading {path}")
        rows = list(read_rows(path))
        metal1 = [row for row in rows if row[0] == "Metal1" and row[3] == "Metal1"]
        worst = max(metal1, key=lambda row: row[6])
        say(f"{len(rows)} branches, {len(metal1)} on Metal1")
        say(f"largest Metal1 branch {worst[6]:.4f} mA from ({worst[1]:.3f}, {worst[2]:.3f}) to ({worst[4]:.3f}, {worst[5]:.3f})")

        # Branches within 1 um of the point
        near = [row for row in metal1
                if abs((row[1] + row[4]) / 2 - x) < 1.0 and abs((row[2] + row[5]) / 2 - y) < 1.0]
        for row in sorted(near, key=lambda row: -row[6])[:4]:
            say(f"near ({x}, {y}): {row[6]:.4f} mA from ({row[1]:.3f}, {row[2]:.3f}) to ({row[4]:.3f}, {row[5]:.3f})")

        # Rail current across each cut
        band = [row for row in metal1 if low < row[2] < high and low < row[5] < high]
        for cut in args.cuts:
            crossing = [row[6] for row in band if min(row[1], row[4]) < cut < max(row[1], row[4])]
            say(f"rail at x = {cut}: {len(crossing)} branches cross, {sum(crossing):.4f} mA")

        # Via1 branches into the rail within 20 um
        vias = [row[6] for row in rows if {row[0], row[3]} == {"Metal1", "Metal2"}
                and low < row[2] < high and abs(row[1] - x) < 20.0]
        say(f"Metal1 to Metal2 branches of the rail within 20 um: {len(vias)}, {sum(vias):.4f} mA in all")
        count = sum(1 for row in metal1 if row[6] > 0.1)
        say(f"Metal1 branches over 0.1 mA: {count}")


main()
