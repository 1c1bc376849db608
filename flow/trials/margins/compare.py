"""Pins near their limits in two views of a design (limits_view.tcl).

usage: compare.py BEFORE AFTER

For each kind (slew over 1.0 ns, driver load over 30 fF, SRAM input slew),
prints how many pins both views list, the largest rise from BEFORE to AFTER
as a ratio and in absolute terms, and the pins with the largest ratios
among those over a floor near the limits the rounds repair against.
"""
import sys

FLOORS = {"slew": 1.5, "cap": 0.1, "macro_in": 0.25}
UNITS = {"slew": "ns", "cap": "pF", "macro_in": "ns"}


def load(path):
    views = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare: {path}:{number}: unparsed line: {line.strip()}")
            kind, pin, value = fields
            views.setdefault(kind, {})[pin] = float(value)
    return views


def main(before_path, after_path):
    before, after = load(before_path), load(after_path)
    for kind, floor in FLOORS.items():
        a, b = before.get(kind, {}), after.get(kind, {})
        if not a or not b:
            sys.exit(f"compare: no {kind} lines in one of the views")
        both = [pin for pin in b if pin in a]
        near = [pin for pin in both if max(a[pin], b[pin]) >= floor]
        only_after = [pin for pin in b if pin not in a and b[pin] >= floor]
        rows = sorted(near, key=lambda pin: b[pin] / a[pin], reverse=True)
        rise = max((b[pin] - a[pin] for pin in near), default=0.0)
        print(f"{kind}: {len(both)} pins in both views, {len(near)} at or over {floor} {UNITS[kind]}, "
              f"{len(only_after)} at or over it only in the second view")
        if rows:
            top = rows[0]
            print(f"  largest ratio {b[top] / a[top]:.4f} ({top}: {a[top]:.4f} -> {b[top]:.4f}), "
                  f"largest rise {rise:+.4f} {UNITS[kind]}")
        for pin in rows[:8]:
            print(f"    {pin} {a[pin]:.4f} -> {b[pin]:.4f} ({b[pin] / a[pin]:.4f})")
        for pin in sorted(only_after, key=lambda pin: -b[pin])[:5]:
            print(f"    new: {pin} {b[pin]:.4f}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
