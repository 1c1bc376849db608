#!/usr/bin/env python3
"""Scan shift simulation

Usage: python3 scripts/scan_shift.py [--odb FILE] [--netlist FILE] [--out DIR] [--margin N] [--seed N]
                                    [--spares-used FILE]
"""

import argparse
import json
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_sim
import spares_used

CHAIN_COUNT = 8
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
SCAN_MUX = re.compile(r"^sg13g2_mux2_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
LOADS = 32
EXTRACT_LIMIT_S = 600
SIMULATION_LIMIT_S = 600


def fail(message):
    print(f"scan_shift: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"scan_shift: {message}", flush=True)


# Chain extraction, run inside OpenROAD
# A chain may gain hold buffers or inverters between its flops, so each link
# is followed through repeaters. Every other load of a flop output is functional.

def scan_loads(net, parity, mux, seen):
    """Scan inputs and the chain mux input reached from a net through repeaters, as (iterm, parity) pairs."""
    found = []
    pending = [(net, parity)]
    while pending:
        net, parity = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (SCAN_FLOP.match(master) and pin == "SCD") or (inst.getName() == mux and pin == "A1"):
                found.append((iterm, parity))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = next((term for term in inst.getITerms() if term.getIoType() == "OUTPUT"), None)
                if output is not None and output.getNet() is not None:
                    pending.append((output.getNet(), parity ^ bool(INVERTER.match(master))))
    return found


def driver_inst(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    return outputs[0].getInst() if len(outputs) == 1 else None


def extract(odb_path, out_path, used_path=None):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"{odb_path} holds no design")
    used = spares_used.read(used_path) if used_path else {}
    wrong = spares_used.problems(block, used)

    # Spare flip-flops are left out of the chains by name, unless listed as used
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())
             and (not inst.getName().startswith("spare_") or inst.getName() in used)]
    spares = sum(1 for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getName() not in used
                 and SCAN_FLOP.match(inst.getMaster().getName()))
    listed = sum(1 for inst in flops if inst.getName() in used)
    print(f"scan_shift: {len(flops)} scan flops" + (f" ({listed} used spares)" if used_path else "")
          + f", {spares} spare flops left out", flush=True)
    chains = []
    for chain in range(CHAIN_COUNT):
        result = {"chain": chain, "flops": [], "parities": [], "parity": 0, "error": None}
        chains.append(result)

        # Find the chain's output mux behind out_data[k], looking back through buffers
        pad = block.findInst(f"u_pad_out_data_{chain}")
        mux = driver_inst(pad.findITerm("c2p").getNet()) if pad else None
        while mux is not None and BUFFER.match(mux.getMaster().getName()):
            mux = driver_inst(mux.findITerm("A").getNet())
        if mux is None or not SCAN_MUX.match(mux.getMaster().getName()):
            result["error"] = f"out_data[{chain}] is not driven by a scan mux"
            continue
        result["mux"] = mux.getName()

        # Follow scan inputs from the input pad to the mux
        pad = block.findInst(f"u_pad_adc_a_data_{chain}")
        if pad is None or pad.findITerm("p2c").getNet() is None:
            result["error"] = f"adc_a_data[{chain}] has no input pad net"
            continue
        net = pad.findITerm("p2c").getNet()
        parity = False
        members = set()
        while True:
            loads = scan_loads(net, parity, result["mux"], set())
            where = result["flops"][-1] if result["flops"] else f"adc_a_data[{chain}]"
            if len(loads) != 1:
                names = ", ".join(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm, _ in loads)
                result["error"] = f"{len(loads)} scan inputs after {where}" + (f" ({names})" if names else "")
                break
            iterm, parity = loads[0]
            inst = iterm.getInst()
            if inst.getName() == result["mux"]:
                break
            if inst.getName() in members:
                result["error"] = f"chain loops at {inst.getName()}"
                break
            members.add(inst.getName())
            result["flops"].append(inst.getName())
            result["parities"].append(int(parity))
            net = inst.findITerm("Q").getNet()
            if net is None:
                result["error"] = f"{inst.getName()} has no Q net"
                break
        result["parity"] = int(parity)
    Path(out_path).write_text(json.dumps({"total": len(flops), "chains": chains, "used_flops": listed,
                                          "used_faults": wrong}, indent=1))


def chains_from_odb(odb_path, out_dir, used_path=None):
    openroad = shutil.which("openroad")
    if not openroad:
        fail("openroad is not on the path")
    out_path = out_dir / "chains.json"
    out_path.unlink(missing_ok=True)
    command = [openroad, "-python", "-exit", "-threads", str(netlist_sim.THREADS), __file__, "--extract", str(odb_path), str(out_path)]
    if used_path:
        command.append(str(used_path))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=EXTRACT_LIMIT_S)
    except subprocess.TimeoutExpired:
        fail(f"chain extraction did not finish within {EXTRACT_LIMIT_S} s")
    (out_dir / "chains.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not out_path.exists():
        fail(f"chain extraction stopped with exit code {result.returncode}, see {out_dir / 'chains.log'}")
    return json.loads(out_path.read_text())


# Response checks

def best_delay(inputs, outputs, length, last):
    """Delay in length +- 40 that matches the most output bits up to cycle last."""
    scores = []
    for delay in range(max(1, length - 40), length + 41):
        cycles = range(delay, last + 1)
        matches = sum(outputs[cycle] == inputs[cycle - delay] for cycle in cycles)
        scores.append((len(cycles) - matches, delay))
    return min(scores)[1]


def main():
    parser = argparse.ArgumentParser(description="Scan shift of every chain on the gate-level netlist")
    parser.add_argument("--odb", type=Path, default=netlist_sim.FINAL_ODB, help="database with the stitched chains")
    parser.add_argument("--netlist", type=Path, help="netlist to simulate (default: the .v beside the database, "
                                                     "or one written from it)")
    parser.add_argument("--out", type=Path, default=netlist_sim.BUILD / "scan", help="work folder")
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares-used", type=Path, metavar="FILE",
                        help="list of the spare cells that a change connected (CSV)")
    args = parser.parse_args()
    started = time.monotonic()
    args.out = args.out.absolute()
    args.out.mkdir(parents=True, exist_ok=True)
    if not args.odb.exists():
        fail(f"{args.odb} does not exist")
    if args.spares_used:
        try:
            used = spares_used.read(args.spares_used)
        except spares_used.ListError as error:
            fail(str(error))
        say(f"{len(used)} used spare cells listed in {args.spares_used}")

    # Read the chains from the database
    say(f"reading chains from {args.odb}")
    extracted = chains_from_odb(args.odb.resolve(), args.out, args.spares_used and args.spares_used.resolve())
    if extracted["used_faults"]:
        fail(f"{len(extracted['used_faults'])} faults in the list of used spares: "
             + "; ".join(extracted["used_faults"][:3]))
    chains = extracted["chains"]
    broken = [chain for chain in chains if chain["error"]]
    for chain in chains:
        state = chain["error"] or f"ends at {chain['mux']}" + (", inverted" if chain["parity"] else "")
        say(f"chain {chain['chain']}: {len(chain['flops'])} flops, {state}")
    if broken:
        fail("; ".join(f"chain {chain['chain']} {chain['error']}" for chain in broken))
    lengths = [len(chain["flops"]) for chain in chains]
    stitched = sum(lengths)
    with_used = f" ({extracted['used_flops']} used spares)" if args.spares_used else ""
    say(f"{stitched} flops on {CHAIN_COUNT} chains, {extracted['total']} scan flops in the design{with_used}, "
        f"lengths {min(lengths)} to {max(lengths)}")
    if stitched > extracted["total"]:
        fail(f"the chains hold {stitched} flops against {extracted['total']} scan flops in the design")
    if stitched != extracted["total"]:
        fail(f"{extracted['total'] - stitched} scan flops are on no chain")
    if min(lengths) == 0:
        fail("a chain holds no flop")

    # Pick the netlist
    netlist = args.netlist
    if netlist is None:
        beside = args.odb.with_suffix(".v")
        try:
            netlist = beside if beside.exists() else netlist_sim.write_netlist(args.odb, netlist_sim.BUILD / beside.name)
        except netlist_sim.SimError as error:
            fail(str(error))
    if not netlist.exists():
        fail(f"{netlist} does not exist")
    say(f"simulating {netlist}")

    # Make the stimulus
    # Shift in a pattern of the longest chain plus the margin, flush it out
    # through a whole chain, capture once, and shift a chain length more.
    longest = max(lengths)
    capture = 2 * longest + args.margin
    cycles = capture + 1 + longest + args.margin
    generator = random.Random(args.seed)
    inputs = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    stimulus = args.out / "stimulus.hex"
    response = args.out / "response.hex"
    probe_values = args.out / "probes.hex"
    stimulus.write_text("".join(f"{sum(inputs[k][cycle] << k for k in range(CHAIN_COUNT)):02x}\n"
                                for cycle in range(cycles)))
    for path in (response, probe_values):
        path.unlink(missing_ok=True)

    # Write the probe module, flop by flop in chain order
    probes = args.out / "scan_probes.sv"
    order = [name for chain in chains for name in chain["flops"]]
    lines = ["// Chain flop probes, generated by scripts/scan_shift.py", "", "module scan_probes;", "",
             f"  wire [{stitched - 1}:0] q;", f"  wire [{stitched - 1}:0] d;", f"  wire [{stitched - 1}:0] clk;", ""]
    for index, name in enumerate(order):
        path = "scan_tb.dut.\\" + re.sub(r"\\(.)", r"\1", name) + " "
        lines += [f"  assign q[{index}] = {path}.Q;", f"  assign d[{index}] = {path}.D;",
                  f"  assign clk[{index}] = {path}.CLK;"]
    probes.write_text("\n".join(lines + ["", "endmodule", ""]))

    # Build and run
    try:
        binary = netlist_sim.build(netlist, [ROOT / "tb/netlist/scan_tb.sv", probes], args.out, top="scan_tb")
        output = netlist_sim.simulate(binary, [f"+stimulus={stimulus}", f"+response={response}",
                                               f"+probes={probe_values}", f"+cycles={cycles}", f"+capture={capture}",
                                               f"+loads={LOADS}"],
                                      args.out / "sim.log", SIMULATION_LIMIT_S, args.seed)
    except netlist_sim.SimError as error:
        fail(str(error))
    if "scan_tb: DONE" not in output or "ERROR" in output:
        fail(f"the bench did not finish, see {args.out / 'sim.log'}")
    try:
        values = [int(word, 16) for word in response.read_text().split()]
        probed = [int(word, 16) for word in probe_values.read_text().split()]
    except ValueError:
        fail(f"unreadable response in {response} or {probe_values}")
    if len(values) != cycles or len(probed) != LOADS + 3:
        fail(f"the bench wrote {len(values)} of {cycles} response cycles and {len(probed)} of {LOADS + 3} probe lines")
    contents = dict(zip(range(capture - LOADS, capture + 1), probed))
    loaded, data, pulsed = probed[LOADS:]
    outputs = [[(value >> k) & 1 for value in values] for k in range(CHAIN_COUNT)]

    # Check every chain
    # The strobe before edge c shows what the chain end took at edge c - 1, so
    # the bit driven before edge c - L comes out before edge c, and flop i
    # holds the bit driven before edge c - 1 - i. Flop contents are compared
    # over many cycles, because two swapped flops hold equal bits half of the
    # time. At the capture edge a flop takes D if its clock pulses and keeps
    # its bit behind a closed gate, and the chain end shows flop L - 1 first.
    say(f"{cycles} cycles at 40 ns, capture with scan_en low at edge {capture}")
    say(f"flop contents compared in the {LOADS + 1} cycles up to the capture")
    say(f"{'chain':>5} {'flops':>6} {'shift':>6} {'errors':>6} {'loaded':>6} {'errors':>6} {'unload':>6} "
        f"{'errors':>6} {'after':>6} {'errors':>6}  verdict")
    failures = []
    offset = 0
    clocked = 0
    for k, length in enumerate(lengths):
        parities = chains[k]["parities"]
        invert = chains[k]["parity"]

        def flop(value, i):
            return (value >> (offset + i)) & 1

        before = [c for c in range(length, capture + 1) if outputs[k][c] != inputs[k][c - length] ^ invert]
        load = sorted({i for cycle, content in contents.items() for i in range(length)
                       if flop(content, i) != inputs[k][cycle - 1 - i] ^ parities[i]})
        captured = [flop(data, i) if flop(pulsed, i) else flop(loaded, i) for i in range(length)]
        unload = [c for c in range(capture + 1, capture + length + 1)
                  if outputs[k][c] != captured[length + capture - c] ^ invert ^ parities[length + capture - c]]
        after = [c for c in range(capture + length + 1, cycles) if outputs[k][c] != inputs[k][c - length] ^ invert]
        clocked += sum(flop(pulsed, i) for i in range(length))
        offset += length
        verdict = "pass" if not (before or load or unload or after) else "FAIL"
        say(f"{k:>5} {length:>6} {capture + 1 - length:>6} {len(before):>6} {length:>6} {len(load):>6} "
            f"{length:>6} {len(unload):>6} {cycles - capture - length - 1:>6} {len(after):>6}  {verdict}")
        if before or after:
            delay = best_delay([bit ^ invert for bit in inputs[k]], outputs[k], length, capture)
            failures.append(f"chain {k} returns its pattern with errors from cycle {(before + after)[0]}, "
                            f"best matching delay {delay} against {length} flops in the database")
        if load:
            names = ", ".join(chains[k]["flops"][i] for i in load[:4])
            failures.append(f"chain {k} has {len(load)} flops not holding their bit in the load, first at "
                            f"positions {', '.join(str(i) for i in load[:4])} ({names})")
        if unload:
            failures.append(f"chain {k} unloads {len(unload)} captured bits wrongly, first at cycle {unload[0]}")
    say(f"{clocked} of {stitched} flops were clocked in the capture cycle, the rest sat behind closed gates")
    if failures:
        for line in failures:
            say(line)
        fail(f"{sum(1 for k in range(CHAIN_COUNT) if any(line.startswith(f'chain {k} ') for line in failures))} "
             f"of {CHAIN_COUNT} chains fail")
    if clocked == 0:
        fail("no flop was clocked in the capture cycle")
    say(f"PASS, {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops ({stitched} in all) shift, load, "
        f"capture and unload exactly, in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    if len(sys.argv) in (4, 5) and sys.argv[1] == "--extract":
        extract(*sys.argv[2:])
    else:
        main()
