#!/usr/bin/env python3
"""Clock gating share

Usage: python3 scripts/gating_share.py build/flow/results/ihp-sg13g2/ofdr_chip/base/3_place.odb [--spares-used FILE]
"""

import argparse
import os
import re
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which brings the database reader
    openroad = shutil.which("openroad")
    if not openroad:
        sys.exit("gating_share: FAIL, openroad is not on the path")
    os.execv(openroad, [openroad, "-python", "-exit", __file__, *sys.argv[1:]])

sys.path.insert(0, str(Path(__file__).resolve().parent))

import spares_used

# Share of flip-flops behind a clock gate, from the power requirements
REQUIRED_SHARE = 0.90

CLOCK_PAD = "u_pad_adc_clk"
FLOP = re.compile(r"^sg13g2_s?df")
GATE = re.compile(r"^sg13g2_s?lgcp_")
# Cells the clock passes through unchanged, in the clock tree or the forwarded clock
REPEATER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
MAX_DEPTH = 64


def fail(message):
    print(f"gating_share: FAIL, {message}")
    sys.exit(1)


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return outputs[0] if len(outputs) == 1 else None


def trace(net, cache):
    """Walk a clock net back to its source, returning (gate count, source)."""
    path = []
    gates = 0
    source = None
    while source is None:
        if net.getName() in cache:
            cached_gates, source = cache[net.getName()]
            gates += cached_gates
            break
        path.append((net.getName(), gates))
        if len(path) > MAX_DEPTH:
            source = "loop or chain longer than " + str(MAX_DEPTH)
            break
        output = driver(net)
        if output is None:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            source = "port " + ports[0] if ports else "no single driver on net " + net.getName()
            break
        inst = output.getInst()
        master = inst.getMaster().getName()
        if inst.getName() == CLOCK_PAD:
            source = "adc_clk pad"
            break
        if GATE.match(master):
            gates += 1
            next_pin = "CLK"
        elif REPEATER.match(master):
            next_pin = "A"
        else:
            source = f"{master} {inst.getName()}"
            break
        iterm = inst.findITerm(next_pin)
        if iterm is None or iterm.getNet() is None:
            source = f"open {next_pin} on {inst.getName()}"
            break
        net = iterm.getNet()

    # Remember the result for every net on the way, counting gates below each
    for name, gates_before in path:
        cache[name] = (gates - gates_before, source)
    return gates, source


def unit_of(name, used):
    if name in used:
        return "used spares"
    if name.startswith("spare_"):
        return "spares"
    parts = name.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    return parts[0] if len(parts) > 1 else "(top)"


def main(path, used_path=None):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    try:
        used = spares_used.read(used_path) if used_path else {}
    except spares_used.ListError as error:
        fail(str(error))
    print(f"gating_share: reading {path}", flush=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    block = chip.getBlock()
    if block.findInst(CLOCK_PAD) is None:
        fail(f"{CLOCK_PAD} is not in the design")
    if used_path:
        wrong = spares_used.problems(block, used)
        if wrong:
            fail(f"{len(wrong)} faults in the list of used spares: " + "; ".join(wrong[:3]))
        print(f"gating_share: {len(used)} used spare cells listed in {used_path}")

    # Trace every flip-flop clock
    cache = {}
    totals = defaultdict(Counter)
    ungated = Counter()
    masters = Counter()
    used_clocks = []
    live_spares = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP.match(master):
            continue
        masters[master] += 1
        unit = unit_of(inst.getName(), used)
        clock = inst.findITerm("CLK")
        if clock is None or clock.getNet() is None:
            gates, source = 0, "open clock pin"
        else:
            gates, source = trace(clock.getNet(), cache)
        behind_gate = gates > 0 and source == "adc_clk pad"
        if unit == "used spares":
            through = f" through {gates} gate{'s' if gates > 1 else ''}" if gates else ""
            used_clocks.append(f"{inst.getName()} ({used[inst.getName()]['function']}), clock from {source}{through}")
        elif unit == "spares" and used_path and not source.startswith("sg13g2_tielo"):
            live_spares.append(inst.getName())
        totals[unit]["flops"] += 1
        totals[unit]["gated"] += behind_gate
        if not behind_gate:
            through = f" (through {gates} gate{'s' if gates > 1 else ''})" if gates else ""
            tied = unit == "spares" and source.startswith("sg13g2_tielo")
            ungated[(unit, "its cluster's tie-low" if tied else source + through)] += 1

    flops = sum(count["flops"] for count in totals.values())
    if flops == 0:
        fail("no flip-flops found")
    print("gating_share: flip-flop cells " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())))

    # Report by unit
    print(f"gating_share: {'unit':20} {'flops':>6} {'gated':>6} {'share':>7}")
    for unit in sorted(totals, key=lambda name: -totals[name]["flops"]):
        count = totals[unit]
        print(f"gating_share: {unit:20} {count['flops']:6} {count['gated']:6} {count['gated'] / count['flops']:7.1%}")
    gated = sum(count["gated"] for count in totals.values())
    share = gated / flops
    print(f"gating_share: {'total':20} {flops:6} {gated:6} {share:7.1%}")

    # List what is not behind a gate
    for (unit, source), count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"gating_share: ungated {count:5} in {unit}, clock from {source}")

    for line in used_clocks:
        print(f"gating_share: used spare {line}")

    # Only spare flip-flops may have their clock tied
    stray = sum(count for (unit, source), count in ungated.items() if unit != "spares" and source.startswith("sg13g2_tie"))
    if stray:
        fail(f"{stray} flip-flops outside the spare clusters have a tied clock")

    # Every spare flip-flop clocked from outside its cluster must be listed
    if live_spares:
        fail(f"{len(live_spares)} spare flip-flops are clocked from outside their cluster but not listed as used "
             f"({' '.join(live_spares[:3])})")

    if share < REQUIRED_SHARE:
        fail(f"{share:.1%} of flip-flops are behind a clock gate, below {REQUIRED_SHARE:.0%}")
    print(f"gating_share: PASS, {share:.1%} of {flops} flip-flops are behind a clock gate (at least {REQUIRED_SHARE:.0%})")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Share of flip-flops behind a clock gate")
    parser.add_argument("odb", help="OpenROAD database")
    parser.add_argument("--spares-used", metavar="FILE", help="list of the spare cells that a change connected (CSV)")
    args = parser.parse_args()
    main(args.odb, args.spares_used)
