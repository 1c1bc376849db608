#!/usr/bin/env python3
# Functional patch of layout revision 2, and its check against the patched synthesis

import argparse
import os
import random
import re
import sys
from pathlib import Path

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
REG = "u_core.u_reg_file."
FRAMER = "u_core.u_out_framer."

# Gates of the change, in spare-kit cells
# Each row: name, kind, inputs by pin, and the unit whose cells the gate
# joins. An input is a found net (a key of the found table), a new cell's
# name (NAME_n for a flip-flop's Q_N), or "tie_low". Flip-flops take D only
# here; the flow stage gives them clock, reset and scan from their unit's
# flip-flops. The register file's mix fits three clusters of the kit, one
# flip-flop and one each of nand2, nor2, and2, or2 and mux2 from each, and
# one inverter; the framer's fits two.
REGISTER_FILE_PATCH = [
    ("active_last", "dff", {"D": "active"}),
    ("drained", "dff", {"D": "drained_next"}),
    ("mask", "dff", {"D": "mask_next"}),
    ("write_one_n", "nand2", {"A": "status_write", "B": "wdata6"}),
    ("keep_enable_n", "nand2", {"A": "ctrl_clear_n", "B": "write_one_n"}),
    ("keep_enable", "inv", {"A": "keep_enable_n"}),
    ("keep", "and2", {"A": "drained", "B": "keep_enable"}),
    ("fall", "nor2", {"A": "active_last_n", "B": "active"}),
    ("quiet", "nor2", {"A": "soft_reset", "B": "bist_busy"}),
    ("set", "and2", {"A": "fall", "B": "quiet"}),
    ("drained_next", "or2", {"A": "keep", "B": "set"}),
    ("mask_next", "mux2", {"S": "mask_write", "A0": "mask", "A1": "wdata6"}),
    ("irq_term_n", "nand2", {"A": "drained", "B": "mask"}),
    ("irq_partial", "and2", {"A": "irq_partial_old", "B": "irq_term_n"}),
    ("status_read", "nor2", {"A": "addr2_n", "B": "drained_n"}),
    ("bit6_term", "mux2", {"S": "addr3", "A0": "status_read", "A1": "mask"}),
    ("bit6", "or2", {"A": "read6_old", "B": "bit6_term"}),
    ("bit1", "or2", {"A": "read1_old", "B": "addr0"}),
    ("bit0", "mux2", {"S": "addr0", "A0": "read0_old", "A1": "tie_low"}),
]

# The framer's copy of each tag's channel B setting, taken at sample 0
# The entries' flip-flops sit on the early, ungated clock of sweep_ctrl and
# the copies on the framer's gated leaves, 0.8 ns later on the routed flow
# database and 0.37 ns after the repair rounds, so each entry passes a chain
# of spare cells on its way to its copy to meet hold at the fast corner. A nand2 or nor2 with both inputs on one net serves as an
# inverter, and an and2 so as a buffer. The second nand2 of entry 0 and the
# and2 of entry 1 come from the other cluster, and the last xor2 of each from
# clusters further out, since every hop there and back adds wire. The last
# rows are taken last, so that the cells above keep their clusters.
FRAMER_PATCH = [
    ("chan_b_0_delay_1", "buf", {"A": "chan_b_0"}),
    ("chan_b_0_delay_2", "or2", {"A": "chan_b_0_delay_1", "B": "tie_low"}),
    ("chan_b_0_delay_3", "xor2", {"A": "chan_b_0_delay_2", "B": "tie_low"}),
    ("chan_b_0_delay_4", "nand2", {"A": "chan_b_0_delay_3", "B": "chan_b_0_delay_3"}),
    ("chan_b_0_delay_5", "nand2", {"A": "chan_b_0_delay_4", "B": "chan_b_0_delay_4"}),
    ("sweep_chan_b_0", "dff", {"D": "chan_b_0_next"}),
    ("first_n", "inv", {"A": "m_first"}),
    ("take_0", "nor2", {"A": "first_n", "B": "m_tag"}),
    ("take_1", "and2", {"A": "m_first", "B": "m_tag"}),
    ("chan_b_0_next", "mux2", {"S": "take_0", "A0": "sweep_chan_b_0", "A1": "chan_b_0_delay_6"}),
    ("chan_b_1_delay_1", "buf", {"A": "chan_b_1"}),
    ("chan_b_1_delay_2", "or2", {"A": "chan_b_1_delay_1", "B": "tie_low"}),
    ("chan_b_1_delay_3", "xor2", {"A": "chan_b_1_delay_2", "B": "tie_low"}),
    ("chan_b_1_delay_4", "nor2", {"A": "chan_b_1_delay_3", "B": "chan_b_1_delay_3"}),
    ("chan_b_1_delay_5", "inv", {"A": "chan_b_1_delay_4"}),
    ("chan_b_1_delay_6", "and2", {"A": "chan_b_1_delay_5", "B": "chan_b_1_delay_5"}),
    ("sweep_chan_b_1", "dff", {"D": "chan_b_1_next"}),
    ("chan_b_1_next", "mux2", {"S": "take_1", "A0": "sweep_chan_b_1", "A1": "chan_b_1_delay_7"}),
    ("chan_b_0_delay_6", "xor2", {"A": "chan_b_0_delay_5", "B": "tie_low"}),
    ("chan_b_1_delay_7", "xor2", {"A": "chan_b_1_delay_6", "B": "tie_low"}),
]

PATCH = [row + ("register_file",) for row in REGISTER_FILE_PATCH] + [row + ("framer",) for row in FRAMER_PATCH]

# Pins of existing gates that take a new gate's output in place of their net
# The framer's pins that read an entry's channel B setting are found by
# function and added as framer_pin_N rows.
REWIRES = [("irq_partial_old", "irq_partial"), ("read6_old", "bit6"), ("read1_old", "bit1"), ("read0_old", "bit0")]

FUNCTIONS = {
    "dff": None,
    "inv": lambda p: ~p["A"],
    "nand2": lambda p: ~(p["A"] & p["B"]),
    "nor2": lambda p: ~(p["A"] | p["B"]),
    "and2": lambda p: p["A"] & p["B"],
    "or2": lambda p: p["A"] | p["B"],
    "mux2": lambda p: (p["A0"] & ~p["S"]) | (p["A1"] & p["S"]),
    "xor2": lambda p: p["A"] ^ p["B"],
    "buf": lambda p: p["A"],
}


def read_liberty(path):
    cells = {}
    text = path.read_text()
    for match in re.finditer(r"\n  cell \((\w+)\) \{", text):
        start = match.end()
        end = text.find("\n  cell (", start)
        body = text[start:end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
            direction = re.search(r"direction : \"?(\w+)", pin.group(2))
            function = re.search(r"function : \"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        sequential = " ff (" in body or " latch (" in body or "clock_gating" in body
        cells[match.group(1)] = (pins, sequential)
    return cells


def python_expression(function):
    return re.sub(r"(\w+)'", r"~\1", function).replace("!", "~").replace("*", "&").replace("+", "|")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = {}
        text = path.read_text()
        pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            pins = {}
            for connection in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^\s\)]+)\s*\)", match.group(3)):
                pins[connection.group(1)] = connection.group(2).strip().lstrip("\\")
            self.insts[name] = (cell, pins)
            library = cells.get(cell, ({}, True))[0]
            for pin, net in pins.items():
                if library.get(pin, (None,))[0] == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.insts:
            sys.exit(f"rev2_patch: FAIL, no cells read from {path}")

    def sequential(self, name):
        return self.cells.get(self.insts[name][0], ({}, True))[1]

    def flops(self):
        if not hasattr(self, "_flops"):
            self._flops = {name: pins for name, (cell, pins) in self.insts.items()
                           if re.match(r"sg13g2_s?dfr", cell)}
        return self._flops


class Simulator:
    """Random patterns on every register output and input port, shared by name."""

    def __init__(self, netlist, seed_values):
        self.netlist = netlist
        self.values = {"1'b0": 0, "1'b1": MASK}
        for name, pins in netlist.flops().items():
            if "Q" in pins:
                self.values[pins["Q"]] = seed_values(name)
            if "Q_N" in pins:
                self.values[pins["Q_N"]] = ~seed_values(name) & MASK
        self.seed_values = seed_values

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None or self.netlist.sequential(source[0]):
                self.values[current] = self.seed_values("port:" + current)
                stack.pop()
                continue
            cell, pins = self.netlist.insts[source[0]]
            library = self.netlist.cells[cell][0]
            missing = [n for p, n in pins.items() if library.get(p, (None,))[0] == "input" and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[n] for p, n in pins.items() if library.get(p, (None,))[0] == "input"}
            self.values[current] = eval(python_expression(library[source[1]][1]), {}, inputs) & MASK
            stack.pop()
        return self.values[net]


def seeds():
    """Patterns shared by name. In half of them the registers outside the
    register file are near their reset state, with a few flipped, so that wide
    OR terms such as active are seen low.
    The SPI request is biased towards served requests at the register
    addresses, so that each address decode is hit."""
    table = {}
    generator = random.Random(20261226)
    addresses = [generator.randrange(16) if generator.random() < 0.9 else generator.randrange(128) for _ in range(PATTERNS)]
    near_reset = sum(1 << index for index in range(0, PATTERNS, 2))

    def biased(probability):
        value = 0
        for index in range(PATTERNS):
            if generator.random() < probability:
                value |= 1 << index
        return value

    def seed_values(name):
        if name in ("port:scan_en", "port:test_mode"):
            return 0
        if name not in table:
            address = re.match(r"u_core\.u_spi_slave\.req_addr\[(\d)\]\$", name)
            if address:
                bit = int(address.group(1))
                table[name] = sum(1 << index for index, value in enumerate(addresses) if (value >> bit) & 1)
            elif name.startswith(REG + "ready_count[4]$"):
                table[name] = biased(0.9)
            elif name.startswith(REG + "bank_wait$"):
                table[name] = biased(0.1)
            elif name.startswith(REG):
                table[name] = generator.getrandbits(PATTERNS)
            else:
                # Every register resets its Q pin to 0, since a register
                # that resets to 1 is mapped with inverters around it
                table[name] = (generator.getrandbits(PATTERNS) & ~near_reset) | (biased(0.03) & near_reset)
        return table[name]
    return seed_values


def named_flop(netlist, name):
    matches = [inst for inst in netlist.insts if inst.startswith(name + "$") or inst == name]
    if len(matches) != 1:
        sys.exit(f"rev2_patch: FAIL, {len(matches)} flip-flops named {name}")
    return matches[0]


def flop(netlist, name):
    return named_flop(netlist, REG + name)


def one_net(label, candidates):
    if not candidates:
        sys.exit(f"rev2_patch: FAIL, no net found for {label}")
    return candidates[0]


def gate_enable(netlist, simulator, inst):
    """Load condition of a register: its clock gate's enable, else always."""
    net = netlist.insts[inst][1]["CLK"]
    for _ in range(40):
        source = netlist.driver.get(net)
        if source is None:
            return MASK
        cell, pins = netlist.insts[source[0]]
        if "lgcp" in cell:
            return simulator.value(pins["GATE"])
        if "A" not in pins:
            return MASK
        net = pins["A"]
    return MASK


def find_nets(final, simulator, synth, synth_simulator):
    """Nets of the frozen layout that the change reads, found by function or by their place in a cone."""
    value = simulator.value
    found = {}
    q = {name: final.flops()[flop(final, name)]["Q"] for name in
         ("u_req_sync.q", "req_seen", "bank_wait", "ready_count[4]", "soft_reset")}
    spi = {pins["Q"]: name for name, pins in final.flops().items() if name.startswith("u_core.u_spi_slave.req_")}
    address = [value(next(n for n, f in spi.items() if f.startswith(f"u_core.u_spi_slave.req_addr[{i}]$"))) for i in range(7)]
    wdata = {i: next(n for n, f in spi.items() if f.startswith(f"u_core.u_spi_slave.req_wdata[{i}]$")) for i in (0, 6)}
    rnw = value(next(n for n, f in spi.items() if f.startswith("u_core.u_spi_slave.req_rnw$")))

    def address_is(k):
        result = MASK
        for bit in range(7):
            result &= address[bit] if (k >> bit) & 1 else ~address[bit]
        return result & MASK

    take = (value(q["u_req_sync.q"]) ^ value(q["req_seen"])) & ~value(q["bank_wait"])
    serve_write = take & value(q["ready_count[4]"]) & ~rnw & MASK
    expected = {
        "addr0": address_is(0),
        "addr2": address_is(2),
        "addr2_n": ~address_is(2) & MASK,
        "addr3": address_is(3),
        "status_write": serve_write & address_is(2),
        "ctrl_clear_n": ~(serve_write & address_is(1) & value(wdata[0])) & MASK,
        "mask_write": serve_write & address_is(3),
    }
    nets = [net for net in final.driver if not final.sequential(final.driver[net][0])]
    for label, function in expected.items():
        found[label] = one_net(label, sorted((n for n in nets if value(n) == function), key=lambda n: -len(final.loads.get(n, []))))

    # Data bit 6, taken after the hold cells that the frozen layout has on it
    candidates = [n for n in nets if value(n) == value(wdata[6])] + [wdata[6]]
    found["wdata6"] = max(candidates, key=lambda n: hold_depth(final, n))

    # active and its complement, by the function of the patched synthesis's
    # active_last input
    active = synth_simulator.value(synth.flops()[flop(synth, "active_last")]["D"])
    for label, function in (("active", active), ("active_n", ~active & MASK)):
        found[label] = one_net(label, sorted((n for n in nets if value(n) == function), key=lambda n: hold_depth(final, n)))
    found["soft_reset"] = q["soft_reset"]
    found["bist_busy"] = final.flops()[next(n for n in final.flops() if n.startswith("u_core.u_mbist.busy$"))]["Q"]

    # Read data: the input of the gate that joins each bit's register terms
    # with the read qualifier shared by every bit
    joins = {}
    for bit in range(32):
        data = final.flops()[flop(final, f"ack_rdata[{bit}]")]["D"]
        driver = final.insts[final.driver[data][0]][1]
        joins[bit] = driver["B1"] if "B1" in driver else None
    qualifiers = {}
    for bit, net in joins.items():
        if net is None or net not in final.driver:
            continue
        for pin, input_net in final.insts[final.driver[net][0]][1].items():
            if pin not in ("Y", "X"):
                qualifiers.setdefault(input_net, set()).add(bit)
    qualifier = max(qualifiers, key=lambda n: len(qualifiers[n]))
    for bit, label in ((0, "read0_old"), (1, "read1_old"), (6, "read6_old")):
        inst = final.driver[joins[bit]][0]
        pins = [(pin, net) for pin, net in sorted(final.insts[inst][1].items())
                if pin not in ("Y", "X", "B1") and net != qualifier]
        if not pins:
            sys.exit(f"rev2_patch: FAIL, no read term found for bit {bit}")
        found[label] = pins[0][1]
        found[label + "@pin"] = (inst, pins[0][0])

    # irq: a partial term of the OR of STATUS and IRQ_MASK at irq's D pin
    irq = flop(final, "irq")
    driver = final.insts[final.driver[final.flops()[irq]["D"]][0]]
    if driver[0] != "sg13g2_a22oi_1":
        sys.exit(f"rev2_patch: FAIL, irq's D driver is {driver[0]}, not the a22oi of the frozen layout")
    found["irq_partial_old"] = driver[1]["B1"]
    found["irq_partial_old@pin"] = (final.driver[final.flops()[irq]["D"]][0], "B1")
    found["qualifier"] = qualifier
    find_framer_nets(final, simulator, found)
    return found


def buffered_copies(netlist, net):
    """Nets that buffers, hold delay cells and inverters make of a net, each with its polarity (1 for the net itself)."""
    copies = {net: 1}
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for inst, pin in netlist.loads.get(current, []):
            cell, pins = netlist.insts[inst]
            kind = re.match(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$", cell)
            if not kind or pin != "A":
                continue
            output = pins.get("Y" if kind.group(1) == "inv" else "X")
            if output and output not in copies:
                copies[output] = -copies[current] if kind.group(1) == "inv" else copies[current]
                frontier.append(output)
    return copies


def find_framer_nets(final, simulator, found):
    """Markers and entries that the framer's copies take, and the framer's pins that read an entry."""
    for label, name in (("m_first", "u_core.u_sweep_corrector.out_m_first"), ("m_tag", "u_core.u_sweep_corrector.out_m_tag"),
                        ("chan_b_0", "u_core.u_sweep_ctrl.chan_b_0"), ("chan_b_1", "u_core.u_sweep_ctrl.chan_b_1")):
        found[label] = final.flops()[named_flop(final, name)]["Q"]

    # Each pin takes the copy of its entry, or the copy's Q_N where it reads the complement
    # The entry is known by structure, a buffer or inverter tree of its
    # flip-flop, because random patterns cannot tell a net from one that a
    # rare wide term gates (a near-copy of m_first, gated by a 17-bit compare
    # of the step, passed them on a dry run and failed equivalence).
    targets = {}
    for index in (0, 1):
        for net, polarity in buffered_copies(final, found[f"chan_b_{index}"]).items():
            targets[net] = f"sweep_chan_b_{index}" + ("" if polarity > 0 else "_n")

    # Walk back from every framer register to the first nets that carry an entry
    pins = []
    seen = set()
    frontier = [(name, "D", 0) for name in final.flops() if name.startswith(FRAMER)]
    while frontier:
        inst, pin, depth = frontier.pop()
        if (inst, pin) in seen or pin not in final.insts[inst][1]:
            continue
        seen.add((inst, pin))
        net = final.insts[inst][1][pin]
        if net in targets:
            pins.append((inst, pin, net, targets[net]))
            continue
        source = final.driver.get(net)
        if source is None or final.sequential(source[0]) or depth >= 16:
            continue
        cell, driver_pins = final.insts[source[0]]
        library = final.cells[cell][0]
        frontier += [(source[0], input_pin, depth + 1) for input_pin in driver_pins
                     if library.get(input_pin, (None,))[0] == "input"]
    if not pins:
        sys.exit("rev2_patch: FAIL, no framer pin reads a channel B entry")
    for index, (inst, pin, net, gate) in enumerate(sorted(pins)):
        found[f"framer_pin_{index}"] = net
        found[f"framer_pin_{index}@pin"] = (inst, pin)
        found[f"framer_pin_{index}@gate"] = gate


def rewires(found):
    """Fixed rewires of the register file, then the framer's pins."""
    rows = list(REWIRES)
    index = 0
    while f"framer_pin_{index}" in found:
        rows.append((f"framer_pin_{index}", found[f"framer_pin_{index}@gate"]))
        index += 1
    return rows


# Nets that any copy of equal function may stand for. The flow stage takes
# the copy nearest each spare cell with room under the fanout limit, so that
# a new load lands on a leaf near the change and not on a long trunk (on the
# soft reset's own flip-flop output, one load took 0.21 ns from the
# estimator's address paths at the slow corner, run rev2_dev). The framer's
# inputs take only the buffer trees of their flip-flops, as their pins do.
FRAMER_INPUTS = ("m_first", "m_tag", "chan_b_0", "chan_b_1")
CHOICE_LABELS = ("active", "active_n", "addr0", "addr2", "addr2_n", "addr3", "bist_busy", "ctrl_clear_n",
                 "mask_write", "soft_reset", "status_write", "m_first", "m_tag", "chan_b_0", "chan_b_1")
FANOUT_LIMIT = 8


def choices(final, simulator, found):
    """Copies of each flexible net, leaves first, each with room for the loads that the patch adds."""
    uses = {}
    for _, _, inputs, _ in PATCH:
        for net in inputs.values():
            uses[net] = uses.get(net, 0) + 1
    nets = [net for net in final.driver if not final.sequential(final.driver[net][0])]
    result = {}
    for label in CHOICE_LABELS:
        if label not in uses:
            continue
        if label in FRAMER_INPUTS:
            copies = buffered_copies(final, found[label])
            candidates = {net for net, polarity in copies.items() if polarity > 0}
        else:
            function = simulator.value(found[label])
            candidates = {found[label]} | {net for net in nets if simulator.value(net) == function}
        usable = []
        for net in candidates:
            loads = final.loads.get(net, [])
            driver = final.driver.get(net)
            if driver and final.insts[driver[0]][0].startswith("sg13g2_dlygate"):
                continue
            if len(loads) + uses[label] > FANOUT_LIMIT:
                continue
            trunk = any(re.match(r"sg13g2_(buf|dlygate)", final.insts[inst][0]) for inst, _ in loads)
            usable.append((trunk, len(loads), net))
        if not usable:
            sys.exit(f"rev2_patch: FAIL, no copy of {label} has room for a load")
        result[label] = [net for _, _, net in sorted(usable)]
    return result


def hold_depth(netlist, net):
    depth = 0
    while net in netlist.driver:
        cell, pins = netlist.insts[netlist.driver[net][0]]
        if not re.match(r"sg13g2_(dlygate|buf)", cell):
            break
        depth += 1
        net = pins["A"]
    return depth


def cone_nets(netlist, net, depth):
    result = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in result:
                continue
            result.add(current)
            source = netlist.driver.get(current)
            if source is None or netlist.sequential(source[0]):
                continue
            cell, pins = netlist.insts[source[0]]
            library = netlist.cells[cell][0]
            following += [n for p, n in pins.items() if library.get(p, (None,))[0] == "input"]
        frontier = following
    return result


NEW_REGISTERS = {"active_last": REG + "active_last", "drained": REG + "status[6]", "mask": REG + "irq_mask[6]",
                 "sweep_chan_b_0": FRAMER + "chan_b_sweep_0", "sweep_chan_b_1": FRAMER + "chan_b_sweep_1"}
NEXT_STATE = {REG + "active_last": "active", REG + "status[6]": "drained_next", REG + "irq_mask[6]": "mask_next",
              FRAMER + "chan_b_sweep_0": "chan_b_0_next", FRAMER + "chan_b_sweep_1": "chan_b_1_next"}


def patched_values(final, simulator, found, synth):
    """Next-state values of the changed registers with the patch applied."""
    seed = simulator.seed_values
    new = {}
    for name, kind, _, _ in PATCH:
        if kind == "dff":
            new[name] = seed(named_flop(synth, NEW_REGISTERS[name]))
            new[name + "_n"] = ~new[name] & MASK

    def resolve(net):
        if net == "tie_low":
            return 0
        if net in new:
            return new[net]
        return simulator.value(found[net])
    # Evaluate each gate once its new inputs are known
    names = {name for name, _, _, _ in PATCH}
    pending = [row for row in PATCH if row[1] != "dff"]
    while pending:
        ready = [row for row in pending if all(net not in names or net in new for net in row[2].values())]
        if not ready:
            sys.exit("rev2_patch: FAIL, the patch's gates form a loop without a flip-flop")
        for name, kind, inputs, _ in ready:
            new[name] = FUNCTIONS[kind]({pin: resolve(net) for pin, net in inputs.items()}) & MASK
        pending = [row for row in pending if row not in ready]

    # Rewired pins: re-evaluate the frozen cones with the new nets in place
    overrides = {}
    for old, gate in rewires(found):
        inst, pin = found[old + "@pin"]
        overrides[(inst, pin)] = new[gate]
    return new, overrides


def evaluate_with(final, simulator, net, overrides, memo):
    if net in memo:
        return memo[net]
    source = final.driver.get(net)
    if source is None or final.sequential(source[0]):
        return simulator.value(net)
    cell, pins = final.insts[source[0]]
    library = final.cells[cell][0]
    inputs = {}
    for pin, input_net in pins.items():
        if library.get(pin, (None,))[0] != "input":
            continue
        if (source[0], pin) in overrides:
            inputs[pin] = overrides[(source[0], pin)]
        else:
            inputs[pin] = evaluate_with(final, simulator, input_net, overrides, memo)
    memo[net] = eval(python_expression(library[source[1]][1]), {}, inputs) & MASK
    return memo[net]


def downstream(netlist, insts):
    """Registers whose data the given cells reach through combinational gates."""
    registers = set()
    seen = set()
    frontier = list(insts)
    while frontier:
        inst = frontier.pop()
        if inst in seen:
            continue
        seen.add(inst)
        cell, pins = netlist.insts[inst]
        library = netlist.cells[cell][0]
        for pin, net in pins.items():
            if library.get(pin, (None,))[0] != "output":
                continue
            for load, _ in netlist.loads.get(net, []):
                if netlist.sequential(load):
                    registers.add(load)
                else:
                    frontier.append(load)
    return registers


def check(final, synth, found):
    """Compare the register file, irq, the framer and every register that a rewired pin reaches with the patched synthesis."""
    seed = seeds()
    final_sim = Simulator(final, seed)
    synth_sim = Simulator(synth, seed)
    # The new registers' outputs in the patched layout take the same patterns
    # as the synthesis registers of those names.
    new, overrides = patched_values(final, final_sim, found, synth)
    memo = {}
    failures = []
    compared = 0
    reached = downstream(final, {inst for inst, _ in overrides})
    for name in sorted(reached - set(synth.flops())):
        failures.append(f"{name}, which a rewired pin reaches, is missing from the patched synthesis")
    for name, pins in sorted(synth.flops().items()):
        if not (name.startswith(REG) or name.startswith(FRAMER) or name in reached):
            continue
        enable = gate_enable(synth, synth_sim, name)
        state = synth_sim.value(pins["Q"])
        expected = (synth_sim.value(pins["D"]) & enable) | (state & ~enable & MASK)
        register = name.split("$")[0]
        if register in NEXT_STATE:
            # A new register is clocked from a leaf of its unit's clock, so it
            # shares that clock gate's enable
            key = NEXT_STATE[register]
            data = new[key] if key in new else final_sim.value(found[key])
            got = (data & enable) | (state & ~enable & MASK)
        else:
            if name not in final.insts:
                failures.append(f"{name} is missing from the layout")
                continue
            final_enable = gate_enable(final, final_sim, name)
            data = evaluate_with(final, final_sim, final.flops()[name]["D"], overrides, memo)
            got = (data & final_enable) | (final_sim.value(final.flops()[name]["Q"]) & ~final_enable & MASK)
        compared += 1
        if got != expected:
            failures.append(f"{name}: next state differs in {bin(got ^ expected).count('1')} of {PATTERNS} patterns")
    return compared, failures


def main():
    parser = argparse.ArgumentParser(description="Find the nets of the change in the frozen layout and check the patch")
    parser.add_argument("--final", type=Path, required=True, help="frozen layout's netlist (6_final.v)")
    parser.add_argument("--synth", type=Path, required=True, help="patched copy's synthesis (1_2_yosys.v)")
    parser.add_argument("--tcl", type=Path, required=True, help="patch for the flow stage")
    args = parser.parse_args()

    cells = read_liberty(Path(os.environ["PDK_ROOT"]) / LIBERTY)
    print(f"rev2_patch: reading {args.final}", flush=True)
    final = Netlist(args.final, cells)
    print(f"rev2_patch: reading {args.synth}", flush=True)
    synth = Netlist(args.synth, cells)

    seed = seeds()
    found = find_nets(final, Simulator(final, seed), synth, Simulator(synth, seed))
    for label in sorted(found):
        print(f"rev2_patch: {label:22s} {found[label]}")
    copies = choices(final, Simulator(final, seed), found)
    for label in sorted(copies):
        print(f"rev2_patch: {label:22s} {len(copies[label])} copies with room: {' '.join(copies[label][:6])}")

    compared, failures = check(final, synth, found)
    print(f"rev2_patch: {compared} registers of the register file and the framer, and those that a rewired pin reaches, "
          f"compared with the patched synthesis over {PATTERNS} random patterns")
    for line in failures:
        print(f"rev2_patch: MISMATCH {line}")

    kinds = {}
    for _, kind, _, _ in PATCH:
        kinds[kind] = kinds.get(kind, 0) + 1
    print("rev2_patch: cells by kind " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

    lines = ["# Generated by scripts/rev2_patch.py from the frozen layout's netlist"]
    lines.append("set rev2_nets {")
    for label in sorted(found):
        if "@" not in label:
            lines.append(f"  {label} {{{found[label]}}}")
    lines.append("}")
    lines.append("set rev2_choices {")
    for label in sorted(copies):
        lines.append(f"  {label} {{{' '.join(copies[label])}}}")
    lines.append("}")
    lines.append("set rev2_gates {")
    for name, kind, inputs, group in PATCH:
        pins = " ".join(f"{pin} {net}" for pin, net in inputs.items())
        lines.append(f"  {{{name} {kind} {{{pins}}} {group}}}")
    lines.append("}")
    lines.append("set rev2_rewires {")
    for old, gate in rewires(found):
        inst, pin = found[old + "@pin"]
        lines.append(f"  {{{{{inst}}} {pin} {gate}}}")
    lines.append("}")
    args.tcl.parent.mkdir(parents=True, exist_ok=True)
    args.tcl.write_text("\n".join(lines) + "\n")
    print(f"rev2_patch: wrote {args.tcl}")
    if failures:
        print("rev2_patch: FAIL")
        sys.exit(1)
    print("rev2_patch: PASS")


if __name__ == "__main__":
    main()
