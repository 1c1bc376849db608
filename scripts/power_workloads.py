#!/usr/bin/env python3
"""Workload power"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Testbench and vectors, from the frozen tree or a patched copy
BENCH_ROOT = ROOT
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/ofdr_chip/base"
WORK = ROOT / "build/power"
REPORT = ROOT / "runs/power_workloads.rst"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
GENERATOR = "scripts/power_workloads.py"

THREADS = 4
SIM_MINUTES = 60
TOOL_MINUTES = 90

# Targets, as fractions of full-load standard-cell power
IDLE_LIMIT = 0.15
PARTIAL_LIMIT = 0.55
COVERAGE_LIMIT = 0.95

# The tool adds up the design's power in single precision, so its groups
# drift from the sum of the cells by a few parts per million of the total.
UNIT_TOLERANCE = 2e-5
CLOCK_NS = 10.0

WORKLOADS = [("full", "workload"), ("idle", "idle"), ("partial", "partial")]
SAIF_SCOPE = "TOP/ofdr_tb/dut"
FRONT_CLOCK = "u_core.gclk_front"

# Event kinds and registers of the bench vectors
EV_SYNC = 0x01
EV_WRITE = 0x04
EV_READ = 0x05
EV_ABORT = 0x06
EV_TEST_MODE = 0x0C
EV_END = 0x0F
CTRL = 0x01
SWEEP_LEN = 0x07
CTRL_RESET = 0x08
SWEEP_LEN_RESET = 8192
CHAN_B_EN = 1 << 3
SPI_BITS = {EV_WRITE: 40, EV_READ: 48}
SPI_CYCLES_PER_BIT = 4
SETTLE = 50

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
MACROS = 7
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

PAD_MODELS = {
    "sg13g2_IOPadIn": "module sg13g2_IOPadIn (input pad, output p2c);\n  assign p2c = pad;\nendmodule\n",
    "sg13g2_IOPadOut16mA": "module sg13g2_IOPadOut16mA (input c2p, output pad);\n  assign pad = c2p;\nendmodule\n",
    "bondpad_70x70": "module bondpad_70x70 (input pad);\nendmodule\n",
}

# The Liberty view of the scan clock gate is a statetable with no function,
# so its latch is written out here: open while CLK is low, enable GATE or SCE.
CLOCK_GATE_MODEL = """module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg int_GATE;
  always_latch begin
    if (!CLK) int_GATE = GATE | SCE;
  end
  assign GCLK = CLK & int_GATE;
endmodule
"""

MAIN_CPP = r"""// Bench with a power window
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "Vbench___024root.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
  const std::string match = context->commandArgsPlusMatch(name);
  return match.empty() ? std::string() : match.substr(std::string(name).size() + 1);
}

int main(int argc, char** argv) {
  const auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const long long first = std::atoll(plusarg(context.get(), "power_from=").c_str());
  const long long last = std::atoll(plusarg(context.get(), "power_to=").c_str());
  const std::string saif = plusarg(context.get(), "power_saif=");
  if (saif.empty() || last <= first) {
    std::printf("power: ERROR, no window given\n");
    return 2;
  }
  const auto bench = std::make_unique<Vbench>(context.get(), "TOP");

  // Open the snapshot and the window at the same edge
  // A SAIF file counts one toggle for every bit that is high when it opens,
  // so a snapshot taken at that instant gives those bits to subtract.
  VerilatedSaifC snapshot;
  VerilatedSaifC window;
  bench->trace(&snapshot, 99);
  bench->trace(&window, 99);
  int state = 0;
  while (!context->gotFinish()) {
    bench->eval();
    const long long edge = bench->rootp->ofdr_tb__DOT__clock_edges;
    if (state == 0 && edge >= first) {
      snapshot.open((saif + ".snapshot").c_str());
      snapshot.dump(context->time());
      snapshot.close();
      window.open(saif.c_str());
      std::printf("power: window opens at edge %lld, %llu ps\n", edge, (unsigned long long)context->time());
      std::fflush(stdout);
      state = 1;
    }
    if (state == 1) window.dump(context->time());
    if (state == 1 && edge >= last) {
      window.close();
      std::printf("power: window closes at edge %lld, %llu ps\n", edge, (unsigned long long)context->time());
      std::fflush(stdout);
      state = 2;
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  if (state == 1) window.close();
  bench->final();
  if (state != 2) {
    std::printf("power: ERROR, the run ended before edge %lld\n", last);
    return 3;
  }
  return 0;
}
"""

VERILATOR_CONFIG = """`verilator_config
tracing_off -file "*_core_behavioral*"
public_flat_rd -module "ofdr_tb" -var "clock_edges"
"""


def say(text):
    print(f"power: {text}", flush=True)


def fail(text):
    print(f"power: FAIL, {text}", flush=True)
    sys.exit(1)


def run(command, log, cwd=ROOT, minutes=TOOL_MINUTES, env=None):
    say(" ".join(str(part) for part in command)[:300])
    started = time.time()
    try:
        with open(log, "w") as handle:
            done = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                  cwd=cwd, timeout=minutes * 60, env=env)
    except FileNotFoundError:
        fail(f"{command[0]} is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} did not finish within {minutes} minutes, see {log}")
    return done.returncode, Path(log).read_text(errors="replace"), time.time() - started


# Liberty reader
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
    tokens = [match.group(1) or match.group(2) or match.group(3)
              for match in re.finditer(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', text)]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1]
        if following == ":":
            end = index + 2
            while tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(value.strip('"') for value in tokens[index + 2:end])
            index = end
        elif following == "(":
            end = tokens.index(")", index)
            names = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, names)
                index = end + 1
        else:
            raise ValueError(f"{path}: cannot read Liberty near {' '.join(tokens[index:index + 6])}")
    return {cell.names[0]: cell for library in root.groups for cell in library.all("cell")}


def verilog_of(function):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s", "", function):
        raise ValueError(f"cannot read function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {function!r}")
            return f"({value})"
        if token == "!":
            return f"(~{primary()})"
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read function {function!r}")
        return token

    def negated():
        value = primary()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = negated()
        while peek() == "^":
            take()
            value = f"({value} ^ {negated()})"
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (re.match(r"[A-Za-z_01(!]", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {both()})"
        return value

    result = either()
    if position != len(tokens):
        raise ValueError(f"cannot read function {function!r}")
    return result


def asynchronous(expression):
    """Pin and active level of a clear or preset given as one pin."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*('?)\s*", expression)
    if not match:
        raise ValueError(f"asynchronous control {expression!r} is not a single pin")
    low = bool(match.group(1)) != bool(match.group(3))
    return match.group(2), low


def cell_model(cell):
    pins = [pin for pin in cell.all("pin") if pin.attributes.get("direction") in ("input", "output")]
    ports = [f"{pin.attributes['direction']} {name}" for pin in pins for name in pin.names]
    lines = [f"module {cell.names[0]} ({', '.join(ports)});"]
    storage = cell.all("ff") + cell.all("latch")
    if cell.all("statetable"):
        raise ValueError(f"{cell.names[0]} is a statetable cell with no model")
    if len(storage) > 1:
        raise ValueError(f"{cell.names[0]} has more than one storage element")
    for group in storage:
        state, inverse = (group.names + [None])[:2]
        lines.append(f"  reg {state};")
        if inverse:
            lines.append(f"  wire {inverse} = ~{state};")
        controls = []
        for key, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if key in group.attributes:
                pin, low = asynchronous(group.attributes[key])
                controls.append((pin, low, level))
        if group.kind == "ff":
            clock = group.attributes["clocked_on"].strip()
            edge = "negedge" if re.search(r"^!|'$", clock) else "posedge"
            clock = clock.strip("!'")
            events = [f"{edge} {clock}"] + [f"{'negedge' if low else 'posedge'} {pin}" for pin, low, _ in controls]
            lines.append(f"  always @({' or '.join(events)}) begin")
            keyword = "if"
            for pin, low, level in controls:
                lines.append(f"    {keyword} ({'!' if low else ''}{pin}) {state} <= {level};")
                keyword = "else if"
            body = f"{state} <= {verilog_of(group.attributes['next_state'])};"
            lines.append(f"    else {body}" if controls else f"    {body}")
            lines.append("  end")
        else:
            lines.append("  always_latch begin")
            keyword = "if"
            for pin, low, level in controls:
                lines.append(f"    {keyword} ({'!' if low else ''}{pin}) {state} = {level};")
                keyword = "else if"
            enable = verilog_of(group.attributes["enable"])
            lines.append(f"    {keyword} ({enable}) {state} = {verilog_of(group.attributes['data_in'])};")
            lines.append("  end")
    for pin in pins:
        function = pin.attributes.get("function")
        if pin.attributes["direction"] == "output":
            if not function:
                raise ValueError(f"{cell.names[0]} output {pin.names[0]} has no function")
            for name in pin.names:
                lines.append(f"  assign {name} = {verilog_of(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_masters(netlist):
    """{master: True if some instance of it has connections} of a flat netlist."""
    text = Path(netlist).read_text(errors="replace")
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.)", re.M)
    for match in pattern.finditer(text):
        master = match.group(1)
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        masters[master] = masters.get(master, False) or match.group(3) != ")"
    return masters


def macro_instances(netlist):
    text = Path(netlist).read_text(errors="replace")
    pattern = re.compile(r"^\s*(" + "|".join(SRAMS) + r")\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return sorted(match.group(2).lstrip("\\") for match in pattern.finditer(text))


def write_models(netlist, liberty, path):
    say(f"reading cell functions from {liberty.name}")
    cells = read_liberty(liberty)
    srams = set(SRAMS)
    texts = ["// Generated by scripts/power_workloads.py from the cell library; do not edit.\n`timescale 1ns/1ps\n"]
    counts = {"Liberty": 0, "hand": 0, "empty": 0, "SRAM": 0}
    for master, connected in sorted(netlist_masters(netlist).items()):
        if master in srams:
            counts["SRAM"] += 1
        elif master == "sg13g2_slgcp_1":
            texts.append(CLOCK_GATE_MODEL)
            counts["hand"] += 1
        elif master in PAD_MODELS:
            texts.append(PAD_MODELS[master])
            counts["hand"] += 1
        elif not connected:
            texts.append(f"module {master} ();\nendmodule\n")
            counts["empty"] += 1
        elif master in cells:
            try:
                texts.append(cell_model(cells[master]))
            except (KeyError, ValueError) as error:
                fail(f"no model for {master}: {error}")
            counts["Liberty"] += 1
        else:
            fail(f"no model for {master}: it is neither in {liberty.name} nor a known pad or SRAM")
    Path(path).write_text("\n".join(texts))
    say("cell models: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))


# Windows
def read_events(name):
    path = BENCH_ROOT / "tests/cases" / f"{name}.ev.hex"
    if not path.is_file():
        fail(f"missing bench vectors {path}")
    words = [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]
    count = words[0] & 0xFFFFFFFF
    events = []
    for word in words[1:count]:
        events.append({"cycle": word >> 96, "kind": (word >> 88) & 0xFF, "level": (word >> 80) & 1,
                       "address": (word >> 80) & 0x7F, "data": (word >> 32) & 0xFFFFFFFF, "low": word & 0xFFFFFFFF})
    return events


def settings_at(events, edge):
    ctrl, sweep_len = CTRL_RESET, SWEEP_LEN_RESET
    for event in events:
        if event["kind"] == EV_WRITE and event["cycle"] < edge:
            if event["address"] == CTRL:
                ctrl = event["data"]
            elif event["address"] == SWEEP_LEN:
                sweep_len = min(event["data"] & 0x3FFF, 8192) or 1
    return ctrl, sweep_len


def window_of(workload, name):
    """Edges of the steady window of one run and what it holds."""
    events = read_events(name)
    ends = [event["cycle"] for event in events if event["kind"] == EV_END]
    if not ends:
        fail(f"run {name} has no end event")
    end = ends[0]
    syncs = [event["cycle"] + 1 for event in events if event["kind"] == EV_SYNC and event["level"] == 1]
    frames = [(event["cycle"], event["cycle"] + SPI_CYCLES_PER_BIT * (SPI_BITS.get(event["kind"], event["low"]) + 1))
              for event in events if event["kind"] in (EV_WRITE, EV_READ, EV_ABORT)]

    if workload == "idle":
        if syncs:
            return None, f"run {name} has sweep starts, so it has no idle window"
        quiet = max([finish for _, finish in frames]
                    + [event["cycle"] for event in events if event["kind"] == EV_TEST_MODE] + [0]) + SETTLE
        window = (quiet, end)
        ctrl, sweep_len = settings_at(events, quiet)
        detail = {"sweeps": 0, "duty": 0.0, "chan_b": bool(ctrl & CHAN_B_EN)}
    else:
        # Whole sweep periods between equally spaced starts, from the second start on
        spacing = [later - earlier for earlier, later in zip(syncs, syncs[1:])]
        if len(syncs) < 3:
            return None, f"run {name} has fewer than three sweep starts"
        first = 1
        last = first
        while last < len(spacing) and spacing[last] == spacing[first]:
            last += 1
        period = spacing[first]
        window = (syncs[first], syncs[last])
        inside = [frame for frame in frames if frame[1] > window[0] and frame[0] < window[1]]
        if inside:
            return None, f"run {name} has SPI frames inside its sweep window {window}"
        ctrl, sweep_len = settings_at(events, window[0])
        detail = {"sweeps": last - first, "duty": min(sweep_len, period) / period, "chan_b": bool(ctrl & CHAN_B_EN),
                  "period": period, "sweep_len": sweep_len}
    if window[1] - window[0] < 1000:
        return None, f"run {name} gives a window of only {window[1] - window[0]} cycles"
    return window, detail


def check_window(workload, detail):
    """Whether the window holds the workload that the target defines."""
    if workload == "full":
        if not detail["chan_b"]:
            return "channel B is off"
        if detail["duty"] < 0.999:
            return f"sweeps are not back to back (duty {detail['duty']:.0%})"
    elif workload == "partial":
        if detail["chan_b"]:
            return "both main channels run"
        if abs(detail["duty"] - 0.5) > 0.01:
            return f"sweep duty is {detail['duty']:.0%}, not 50%"
    elif detail["sweeps"]:
        return "sweeps run"
    return None


# Simulation
def build_bench(netlist, work):
    sim = work / "sim"
    program = sim / "obj" / "bench"
    stamp = sim / "netlist.stamp"
    key = f"{Path(netlist).resolve()} {Path(netlist).stat().st_mtime_ns}\n"
    if program.is_file() and stamp.is_file() and stamp.read_text() == key:
        say(f"bench already built for {shown(netlist)}")
        return program
    if sim.exists():
        shutil.rmtree(sim)
    sim.mkdir(parents=True)

    # Write the models, main and configuration
    liberty = PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    models = sim / "cells.sv"
    write_models(netlist, liberty, models)
    (sim / "main.cpp").write_text(MAIN_CPP)
    (sim / "power.vlt").write_text(VERILATOR_CONFIG)
    srams = [PDK / "libs.ref/sg13g2_sram/verilog" / f"{name}.v" for name in SRAMS]
    srams += [PDK / "libs.ref/sg13g2_sram/verilog" / name for name in SRAM_CORES]
    missing = [str(path) for path in srams + [liberty, Path(netlist)] if not path.is_file()]
    if missing:
        fail("missing " + ", ".join(missing))

    # Verilate
    command = ["verilator", "--cc", "--exe", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--top-module", "ofdr_tb", "--prefix", "Vbench",
               "-o", "bench", "--Mdir", sim / "obj", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--output-groups", THREADS, "-j", THREADS,
               sim / "power.vlt", models, *srams, netlist, BENCH_ROOT / "tb/ofdr_tb.sv", sim / "main.cpp"]
    code, output, seconds = run(command, sim / "verilate.log")
    if code:
        errors = [line for line in output.splitlines() if line.startswith("%Error")]
        fail(f"Verilator stopped: {errors[0] if errors else 'exit ' + str(code)}, see {sim / 'verilate.log'}")
    say(f"verilated in {seconds:.0f} s")
    if "ofdr_tb__DOT__clock_edges" not in (sim / "obj/Vbench___024root.h").read_text():
        fail("the bench's edge counter is not visible to the main program")

    # Compile
    code, output, seconds = run(["make", "-s", "-C", sim / "obj", "-f", "Vbench.mk", "-j", THREADS,
                                 "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O1"], sim / "compile.log",
                                env={**os.environ, "MAKEFLAGS": ""})
    if code or not program.is_file():
        fail(f"the bench does not compile, see {sim / 'compile.log'}")
    say(f"compiled in {seconds:.0f} s")
    stamp.write_text(key)
    return program


def simulate(program, workload, name, window, work):
    saif = work / f"{workload}.saif"
    log = work / f"{workload}.log"
    for stale in (saif, Path(f"{saif}.snapshot")):
        stale.unlink(missing_ok=True)
    command = [program, f"+test={name}", f"+power_from={window[0]}", f"+power_to={window[1]}", f"+power_saif={saif}"]
    code, output, seconds = run(command, log, minutes=SIM_MINUTES)
    verdict = "BENCH PASS" if "BENCH PASS" in output else "BENCH FAIL"
    opened = re.search(r"^power: window opens at edge (\d+), (\d+) ps", output, re.M)
    closed = re.search(r"^power: window closes at edge (\d+), (\d+) ps", output, re.M)
    throughput = re.search(r"^throughput: (\d+) pairs in (\d+) cycles", output, re.M)
    if code or not opened or not closed:
        return None, f"the {name} run stopped (exit {code}, {verdict}), see {log}"
    if verdict != "BENCH PASS":
        errors = [line for line in output.splitlines() if line.startswith("ERROR")]
        return None, f"the {name} run on the netlist gives {verdict} ({errors[0] if errors else 'no error line'}), see {log}"
    result = {"saif": saif, "seconds": seconds, "start_ps": int(opened.group(2)), "end_ps": int(closed.group(2)),
              "edges": (int(opened.group(1)), int(closed.group(1)))}
    say(f"{workload}: {name} run passes on the netlist in {seconds:.0f} s, window edges {result['edges']}"
        + (f", {throughput.group(1)} pairs in {throughput.group(2)} cycles" if throughput else ""))
    return result, None


# Activity files
SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")


def correct_saif(result):
    """Make the window's file count from its own start."""
    saif = Path(result["saif"])
    snapshot = Path(f"{saif}.snapshot")
    duration = result["end_ps"] - result["start_ps"]
    fixed = saif.with_suffix(".window.saif")
    lines = 0
    with open(saif) as window, open(snapshot) as first, open(fixed, "w") as out:
        for line, reference in zip(window, first):
            if line.startswith("(DURATION "):
                line = f"(DURATION {duration})\n"
            else:
                match = SAIF_NET.match(line.rstrip("\n"))
                if match:
                    other = SAIF_NET.match(reference.rstrip("\n"))
                    if not other or other.group(2) != match.group(2):
                        fail(f"{saif.name} and its snapshot do not list the same nets")
                    high = int(match.group(4))
                    toggles = int(match.group(5)) - int(other.group(5))
                    line = (f"{match.group(1)}({match.group(2)} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) "
                            f"(TB 0) (TC {toggles}))\n")
                    lines += 1
            out.write(line)
    snapshot.unlink()
    saif.unlink()
    fixed.rename(saif)
    return lines


def chip_nets(saif, names):
    """{net: (low time, high time, toggles)} of some nets at the chip level, from the window's file."""
    found = {}
    scope = []
    with open(saif) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scope.append(stripped.split()[1])
            elif stripped == "(NET":
                scope.append("")
            elif stripped == ")" and scope:
                scope.pop()
            elif scope[-3:] == ["ofdr_tb", "dut", ""]:
                match = SAIF_NET.match(line.rstrip("\n"))
                if match and match.group(2) in names:
                    found[match.group(2)] = (int(match.group(3)), int(match.group(4)), int(match.group(5)))
    return found


def macro_ports(saif, macros):
    """{macro: {port: (clock toggles, share of the window with the memory enable high)}} from the window's file."""
    wanted = set(macros)
    found = {name: {} for name in macros}
    scope = []
    with open(saif) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scope.append(stripped.split()[1])
            elif stripped == "(NET":
                scope.append("")
            elif stripped == ")" and scope:
                scope.pop()
            elif len(scope) > 1 and scope[-1] == "" and scope[-2] in wanted:
                match = SAIF_NET.match(line.rstrip("\n"))
                if match and match.group(2) in ("A_CLK", "B_CLK", "A_MEN", "B_MEN"):
                    port, signal = match.group(2).split("_")
                    toggles, share = found[scope[-2]].get(port, (0, 0.0))
                    if signal == "CLK":
                        toggles = int(match.group(5))
                    else:
                        share = int(match.group(4)) / (int(match.group(3)) + int(match.group(4)))
                    found[scope[-2]][port] = (toggles, share)
    return found


def check_macros(workload, ports, macros):
    """Whether the macros are used as the workload defines, and the ones held selected with no clock."""
    missing = [name for name in macros if not ports.get(name)]
    if missing:
        return f"no clock or memory enable of {', '.join(missing)} in the activity file", []
    used = {name: any(toggles > 0 and share > 0 for toggles, share in ports[name].values()) for name in macros}
    held = [name for name in macros if not used[name] and any(share > 0 for _, share in ports[name].values())]
    if workload == "idle" and any(used.values()):
        return f"{', '.join(name for name in macros if used[name])} clocked and selected in the idle window", held
    if workload == "full" and not all(used.values()):
        return f"{', '.join(name for name in macros if not used[name])} never clocked and selected at full load", held
    return None, held


# Units
NETLIST_CELL = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
NETLIST_PIN = re.compile(r"\.(\\\S+\s|[A-Za-z_][\w\[\]]*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "reg")
CLOCK_TREE = "clock tree"
OTHER = "other"
CTS_NAMES = re.compile(r"clkbuf_|clkload")


def plain(name):
    return name.replace("\\", "").strip()


def netlist_cells(netlist):
    """{instance: (master, {pin: [nets]})} of a flat netlist."""
    cells = {}
    for match in NETLIST_CELL.finditer(Path(netlist).read_text(errors="replace")):
        if match.group(1) in KEYWORDS:
            continue
        pins = {}
        for pin, value in NETLIST_PIN.findall(match.group(3)):
            nets = [plain(net) for net in value.strip("{}").split(",")]
            pins[plain(pin)] = [net for net in nets if net and not re.match(r"\d+'[bhd]", net)]
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells


def unit_by_name(name):
    if CTS_NAMES.match(name):
        return CLOCK_TREE
    match = re.match(r"u_core\.(u_[A-Za-z0-9_]+)\.", name)
    if match:
        return match.group(1)
    return "u_core" if name.startswith("u_core.") else None


def cell_units(netlist, names):
    """{instance: unit} for the cells of a power report, and the standard-cell masters."""
    say("sorting the cells into units")
    cells = netlist_cells(netlist)
    files = liberty_files()
    standard = read_liberty(files[0])
    liberty = {**read_liberty(files[-1]), **standard}
    pins = {}
    for master, cell in liberty.items():
        found = {}
        for pin in cell.all("pin"):
            kind = "clock" if pin.attributes.get("clock") == "true" else pin.attributes.get("direction")
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                kind = "gate clock"
            for name in pin.names:
                found[name] = kind
        pins[master] = found
    storage = {master for master, cell in liberty.items() if cell.all("ff") or cell.all("latch")}

    # Index the drivers and loads of each net
    drivers, loads = {}, {}
    for name, (master, connections) in cells.items():
        for pin, nets in connections.items():
            kind = pins.get(master, {}).get(pin)
            if kind is None and master in SRAMS:
                kind = "clock" if pin.endswith("CLK") else "input"
            for net in nets:
                if kind == "output":
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((name, kind))

    # Trace the clock tree back from every clock pin
    # Buffers, inverters and muxes pass the trace to their data inputs and clock
    # gates to their clock input; any other cell found ends it.
    tree = set()
    clock_nets = set()
    pending = [net for net, sinks in loads.items() if any(kind == "clock" for _, kind in sinks)]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        driver = drivers.get(net)
        if driver is None or driver in tree:
            continue
        master, connections = cells[driver]
        if master not in standard or (master in storage and "gate clock" not in pins[master].values()):
            continue
        tree.add(driver)
        inputs = {pin: kind for pin, kind in pins[master].items() if pin in connections and kind != "output"}
        if "gate clock" in inputs.values():
            followed = [pin for pin, kind in inputs.items() if kind == "gate clock"]
        elif "mux" in master:
            followed = [pin for pin in inputs if not pin.startswith("S")]
        elif len(inputs) == 1:
            followed = list(inputs)
        else:
            followed = []
        for pin in followed:
            pending.extend(connections[pin])

    # Name the unit of every cell that its name or the clock tree places
    units = {}
    for name in set(names) | set(cells):
        if name in tree:
            units[name] = CLOCK_TREE
        elif unit_by_name(name):
            units[name] = unit_by_name(name)
    named = len(units)

    # Give each other cell the unit of the nearest cell it feeds, else of the nearest that feeds it
    for direction in ("back", "forward"):
        queue = sorted(name for name, unit in units.items() if unit != CLOCK_TREE and name in cells)
        while queue:
            following = []
            for name in queue:
                master, connections = cells[name]
                for pin, nets in connections.items():
                    kind = pins.get(master, {}).get(pin, "input")
                    if (kind == "output") != (direction == "forward"):
                        continue
                    for net in nets:
                        if net in clock_nets:
                            continue
                        reached = [drivers[net]] if direction == "back" and net in drivers else []
                        if direction == "forward":
                            reached = [load for load, _ in loads.get(net, [])]
                        for other in reached:
                            if other not in units:
                                units[other] = units[name]
                                following.append(other)
            queue = following
    traced = len(units) - named
    for name in names:
        units.setdefault(name, OTHER)
    say(f"{len(tree)} cells traced in the clock tree, {named - len(tree)} placed by name, {traced} by connection, "
        f"{sum(1 for name in names if units[name] == OTHER)} other")
    return units, set(standard)


def add_units(row, cells, units, standard):
    """Sum one workload's standard-cell power by unit and check it against the tool's total."""
    found, counts = {}, {}
    for name, (master, power) in cells.items():
        if master in standard:
            found[units[name]] = found.get(units[name], 0.0) + power[3]
            counts[units[name]] = counts.get(units[name], 0) + 1
    total = sum(found.values())
    say(f"{row['workload']}: units add up to {total * 1e3:.4f} mW of {row['cells'][3] * 1e3:.4f} mW, clock tree "
        f"{found.get(CLOCK_TREE, 0.0) * 1e3:.3f} mW, the tool's clock group {row['clock'] * 1e3:.3f} mW")
    if abs(total - row["cells"][3]) > UNIT_TOLERANCE * row["total"]:
        fail(f"{row['workload']}: the units add up to {total * 1e3:.4f} mW, not the standard-cell total "
             f"{row['cells'][3] * 1e3:.4f} mW")
    row["units"], row["unit_cells"] = found, counts


# Power
def liberty_files():
    platform = (PLATFORM / "config.mk").read_text()
    match = re.search(r"TYP_LIB_FILES\s*\?=\s*\$\(PLATFORM_DIR\)/(\S+)", platform)
    if not match:
        fail(f"no typical standard-cell library in {PLATFORM / 'config.mk'}")
    files = [PLATFORM / match.group(1)]
    flow = (ROOT / "flow/config.mk").read_text()
    srams = re.search(r"^SRAMS\s*=\s*(.+)$", flow, re.M)
    typical = re.search(r"ADDITIONAL_TYP_LIBS\s*=.*\$\(m\)(\S+?)\)", flow)
    if not srams or not typical:
        fail("no SRAM list or typical SRAM libraries in flow/config.mk")
    files += [PDK / "libs.ref/sg13g2_sram/lib" / f"{name}{typical.group(1)}" for name in srams.group(1).split()]
    signoff = (ROOT / "signoff/ofdr_chip.toml").read_text()
    pads = re.search(r'name = "typ_[^"]*"\s*\nextra_lib = \["\$PDK_ROOT/([^"]+)"\]', signoff)
    if not pads:
        fail("no typical pad library in signoff/ofdr_chip.toml")
    files.append(PDK.parent / pads.group(1))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing Liberty " + ", ".join(missing))
    return files


def openroad_env(odb, mode, spef, work=WORK):
    env = dict(os.environ)
    env.update({"POWER_ODB": str(odb), "POWER_LIBS": " ".join(str(path) for path in liberty_files()),
                "POWER_SDC": str(ROOT / "constraints/func.sdc"), "POWER_PARASITICS": mode,
                "POWER_SPEF": str(spef or ""), "POWER_RCX_RULES": str(PLATFORM / "IHP_rcx_patterns.rules"),
                "POWER_PLATFORM": str(PLATFORM), "POWER_WORK": str(work)})
    return env


def power_figures(odb, mode, spef, activities, work):
    """Power of each workload, in an openroad session of its own so that no annotation is left from another."""
    figures = {}
    total = 0.0

    # Drop an extraction kept from another database of the same name
    stamp = work / "extract.stamp"
    key = f"{Path(odb).resolve()} {Path(odb).stat().st_mtime_ns}\n"
    if not stamp.is_file() or stamp.read_text() != key:
        (work / f"{Path(odb).stem}.spef").unlink(missing_ok=True)
        stamp.write_text(key)

    for workload, path in activities.items():
        env = openroad_env(odb, mode, spef, work)
        env["POWER_SAIFS"] = f"{workload}={path}"
        env["POWER_SCOPE"] = SAIF_SCOPE
        log = work / f"power_{workload}.log"
        code, output, seconds = run(["openroad", "-threads", THREADS, "-no_init", "-exit",
                                     ROOT / "scripts/power_workloads.tcl"], log, env=env)
        total += seconds
        if code or "power_workloads: done" not in output:
            errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
            fail(f"openroad stopped ({errors[0] if errors else 'exit ' + str(code)}), see {log}")
        for label, counts in annotations(output, "power_workloads:").items():
            figures.setdefault(label, {})["annotation"] = counts
        for line in output.splitlines():
            fields = line.split()
            if line.startswith("power_workloads: group "):
                groups = figures.setdefault(fields[2], {}).setdefault("groups", {})
                groups[fields[3]] = [float(value) for value in fields[4:8]]
            elif line.startswith("power_workloads: macro "):
                macros = figures.setdefault(fields[2], {}).setdefault("macros", {})
                macros[fields[3]] = [float(value) for value in fields[4:8]]
            elif line.startswith("power_workloads: cell "):
                cells = figures.setdefault(fields[2], {}).setdefault("cells", {})
                cells[plain(fields[3])] = (fields[4], [float(value) for value in fields[5:9]])
            elif line.startswith("power_workloads: clocks "):
                figures["clocks"] = line.split(" ", 2)[2]
            elif line.startswith("power_setup: parasitics by "):
                figures["parasitics"] = fields[3]
    say(f"openroad took {total:.0f} s")
    return figures


def annotations(output, marker):
    """{label: pin counts by origin, and the unannotated pins by kind} from the reports between marker lines."""
    found = {}
    block = None
    for line in output.splitlines():
        fields = line.split()
        if line.startswith(f"{marker} activity "):
            block = None if fields[2] == "end" else found.setdefault(fields[2], {})
        elif block is not None:
            if len(fields) == 2 and fields[0] in ("saif", "vcd", "input", "unannotated") and fields[1].isdigit():
                block[fields[0]] = int(fields[1])
            elif line.startswith(" ") and fields:
                block["listed"] = block.get("listed", 0) + 1
                instance, _, pin = fields[0].rpartition("/")
                kind = f"{re.match(r'[^0-9]*', instance).group(0)}*/{pin}"
                kinds = block.setdefault("kinds", {})
                kinds[kind] = kinds.get(kind, 0) + 1
    return found


def coverage(annotation):
    """Share of the pins that the activity file covers."""
    # The tool counts its pins less the annotated ones in an unsigned word,
    # which wraps when the file also annotates pins outside its count.
    if "unannotated" not in annotation:
        return 0.0, 0
    counted = sum(annotation.get(origin, 0) for origin in ("saif", "vcd", "input", "unannotated") if origin in annotation)
    counted %= 2 ** 64
    missing = annotation.get("listed", 0)
    return ((counted - missing) / counted if counted else 0.0), counted


def write_report(path, context, rows, ratios):
    milli = lambda value: f"{value * 1e3:.3f}"
    lines = [
        "Workload power",
        "==============",
        "",
        f".. Generated by {GENERATOR}; do not edit.",
        "",
        f"This table is generated by ``{GENERATOR}``. It gives the standard-cell power of ``ofdr_chip`` at the "
        f"typical corner (1.20 V, 25 C) for the three workloads of the power targets. The activity comes from "
        f"bench runs on the netlist ``{context['netlist']}``, counted over a steady window of each run, and "
        f"the power from ``{context['odb']}`` with parasitics from {context['parasitics']}. The clocks are "
        f"{context['clocks']}.",
        "",
        ".. table:: Windows",
        "",
    ]
    body = []
    for row in rows:
        detail = row["detail"]
        sweeps = f"{detail['sweeps']} of {detail['sweep_len']} every {detail['period']}" if detail["sweeps"] else "none"
        body.append([row["workload"], f"``{row['run']}``", f"{row['window'][0]} to {row['window'][1]}",
                     row["window"][1] - row["window"][0], sweeps, f"{detail['duty']:.0%}",
                     "on" if detail["chan_b"] else "off", "--" if row["front"] is None else f"{row['front']:.1%}"])
    lines += rst_table(["Workload", "Bench run", "Edges", "Cycles", "Sweeps (samples, cycles)", "Duty", "Channel B",
                        "Front-end clock on"], body)
    lines += ["", "The front-end clock is the gated root clock ``" + FRONT_CLOCK + "``, which runs from a sweep's "
              "acceptance until its last sample has left the interpolators.", "",
              ".. table:: Power by workload (mW)", ""]
    header = ["Workload", "Pins covered", "Internal", "Switching", "Leakage", "Standard cells", "Macros", "Pads"]
    body = [[row["workload"], f"{row['coverage']:.1%}", milli(row["cells"][0]), milli(row["cells"][1]),
             milli(row["cells"][2]), milli(row["cells"][3]), milli(row["macros"]), milli(row["pads"])] for row in rows]
    lines += rst_table(header, body)
    lines += ["", "Internal, switching and leakage power are those of the standard cells. SRAM macros and pad cells "
              "are listed apart and are not part of the ratios. The macro figures rest on the kit's typical-corner "
              "SRAM Liberty and are estimates.", "", ".. table:: Ratios to full load", ""]
    lines += rst_table(["Ratio", "Measured", "Limit", "Result"],
                       [[name, f"{value:.1%}", f"at most {limit:.0%}", "pass" if value <= limit else "fail"]
                        for name, value, limit in ratios])
    lines += ["", ".. table:: Standard-cell power by unit (mW)", ""]
    full, idle, partial = rows
    ranked = sorted(full["units"], key=lambda unit: (unit in (CLOCK_TREE, OTHER), unit == OTHER, -full["units"][unit]))
    share = lambda row, unit: (f"{row['units'].get(unit, 0.0) / full['units'][unit]:.1%}"
                               if full["units"][unit] >= 1e-6 else "--")
    body = [[unit if unit in (CLOCK_TREE, OTHER) else f"``{unit}``", full["unit_cells"][unit]]
            + [milli(row["units"].get(unit, 0.0)) for row in rows]
            + [share(idle, unit), share(partial, unit)] for unit in ranked]
    body.append(["total", sum(full["unit_cells"].values())] + [milli(sum(row["units"].values())) for row in rows]
                + [f"{sum(idle['units'].values()) / sum(full['units'].values()):.1%}",
                   f"{sum(partial['units'].values()) / sum(full['units'].values()):.1%}"])
    lines += rst_table(["Unit", "Cells", "full", "idle", "partial", "Idle / full", "Partial / full"], body)
    lines += ["", "A cell is counted in the unit of ``ofdr_core`` whose instance name it carries. A cell that "
              "synthesis or the flow left without a hierarchical name goes to the unit of the nearest named cell "
              "that it feeds, or else of the nearest one that feeds it. The clock tree holds every buffer, "
              "inverter, mux and clock gate found on the way back from a clock pin to its pad, including the root "
              "gates, and the dummy loads of clock tree synthesis. Other holds the cells that neither their name "
              "nor a connection places, such as fillers and the antenna diodes that the netlist leaves out. The "
              "units add up to the standard-cell total of each workload, which the script checks to "
              f"{UNIT_TOLERANCE * 1e6:.0f} parts per million of the chip's total. The tool's own clock group reads "
              f"{milli(full['clock'])} mW at full load. A ratio is left out where the full-load figure is under "
              "1 uW.", "",
              ".. table:: Macro power by instance (mW)", ""]
    macros = sorted(rows[0]["macro_list"])
    lines += rst_table(["Instance"] + [row["workload"] for row in rows],
                       [[f"``{name}``"] + [milli(row["macro_list"].get(name, [0, 0, 0, 0])[3]) for row in rows]
                        for name in macros])
    notes = []
    for row in rows:
        for name in row["held"]:
            notes.append(f"In the {row['workload']} window ``{name}`` has its memory enable high, but its clock is "
                         "stopped, so it is not accessed.")
        if row["given"]:
            notes.append(f"The {row['workload']} activity was taken from ``{row['given']}`` instead of a bench run.")
    lines += [""] + ([" ".join(notes), ""] if notes else [])
    Path(path).write_text("\n".join(lines))


def rst_table(header, body):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [rule, text(header), rule] + [text(cells) for cells in body] + [rule]


def shown(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the bench workloads")
    parser.add_argument("--odb", type=Path, default=RESULTS / "6_final.odb", help="database (default: the final one)")
    parser.add_argument("--netlist", type=Path, help="netlist of that database (default: 6_final.v beside the final "
                                                     "database, else one written from the database)")
    parser.add_argument("--spef", type=Path, help="parasitics of that database (default: its .spef if present)")
    parser.add_argument("--parasitics", choices=["auto", "spef", "extract", "placement"], default="auto",
                        help="auto takes the SPEF, else extracts a routed database, else estimates from placement")
    parser.add_argument("--saif", action="append", default=[], metavar="WORKLOAD=FILE",
                        help="take this activity file instead of simulating (full, idle or partial)")
    parser.add_argument("--report", type=Path, default=REPORT)
    parser.add_argument("--bench-root", type=Path, default=ROOT,
                        help="folder holding the testbench and its vectors, such as a patched copy")
    parser.add_argument("--work", type=Path, default=WORK, help="folder for the bench, activity files and logs "
                                                               "(default: build/power)")
    args = parser.parse_args()
    global BENCH_ROOT
    BENCH_ROOT = args.bench_root.resolve()
    started = time.time()
    work = args.work.absolute()
    work.mkdir(parents=True, exist_ok=True)
    odb = args.odb.absolute()
    if not odb.is_file():
        fail(f"no database {odb}")

    # Find or write the netlist
    netlist = args.netlist
    if netlist is None:
        beside = odb.with_suffix(".v")
        if beside.is_file() and odb.name == "6_final.odb":
            netlist = beside
        else:
            netlist = work / f"{odb.stem}.v"
            if not netlist.is_file() or netlist.stat().st_mtime < odb.stat().st_mtime:
                tcl = work / "write_netlist.tcl"
                tcl.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
                code, _, _ = run(["openroad", "-threads", THREADS, "-no_init", "-exit", tcl], work / "write_netlist.log")
                if code or not netlist.is_file():
                    fail(f"openroad could not write a netlist of {odb}")
    netlist = Path(netlist).absolute()
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    slashed = len(re.findall(r"\\\S*/\S*\s", netlist.read_text(errors="replace")))
    if slashed:
        say(f"note: {slashed} escaped names in the netlist hold '/', which read_saif cannot match")
    spef = args.spef or (odb.with_suffix(".spef") if odb.with_suffix(".spef").is_file() else None)
    if spef and not Path(spef).is_file():
        fail(f"no SPEF {spef}")
    mode = "spef" if spef and args.parasitics == "auto" else args.parasitics
    if mode == "spef" and not spef:
        fail("parasitics from SPEF asked for, but there is no SPEF")
    say(f"database {shown(odb)}")
    say(f"netlist {shown(netlist)}")
    say(f"parasitics: {mode}" + (f" ({shown(spef)})" if spef else ""))

    # Choose the windows
    given = {}
    for entry in args.saif:
        workload, _, path = entry.partition("=")
        if workload not in dict(WORKLOADS) or not path:
            fail(f"--saif takes WORKLOAD=FILE with WORKLOAD one of {', '.join(dict(WORKLOADS))}")
        given[workload] = Path(path).absolute()
    windows = {}
    for workload, name in WORKLOADS:
        window, detail = window_of(workload, name)
        if window is None:
            fail(f"{workload}: {detail}")
        problem = check_window(workload, detail)
        if problem:
            fail(f"{workload}: the {name} run does not give the workload that the target defines: {problem}")
        windows[workload] = (window, detail)
        extra = f", sweeps of {detail['sweep_len']} every {detail['period']} cycles" if "period" in detail else ""
        say(f"{workload}: run {name}, window edges {window[0]} to {window[1]} ({window[1] - window[0]} cycles), "
            f"channel B {'on' if detail['chan_b'] else 'off'}, sweep duty {detail['duty']:.0%}{extra}")

    # Simulate the runs that have no given activity
    results = {}
    for workload, path in given.items():
        if not path.is_file():
            fail(f"{workload}: no activity file {path}")
        say(f"{workload}: activity taken from {shown(path)}")
        results[workload] = {"saif": path, "given": True}
    wanted = [(workload, name) for workload, name in WORKLOADS if workload not in given]
    if wanted:
        program = build_bench(netlist, work)
        with ThreadPoolExecutor(max_workers=min(len(wanted), THREADS - 1)) as pool:
            jobs = {workload: pool.submit(simulate, program, workload, name, windows[workload][0], work)
                    for workload, name in wanted}
        problems = []
        for workload, job in jobs.items():
            result, problem = job.result()
            if problem:
                problems.append(problem)
                continue
            nets = correct_saif(result)
            cycles = (result["end_ps"] - result["start_ps"]) / (CLOCK_NS * 1000)
            clocks = chip_nets(result["saif"], ("adc_clk", FRONT_CLOCK))
            if "adc_clk" not in clocks:
                problems.append(f"{workload}: no adc_clk activity in {result['saif']}")
                continue
            low, high, toggles = clocks["adc_clk"]
            rate, duty = toggles / cycles, high / (low + high)
            say(f"{workload}: {nets} nets in the window, adc_clk {rate:.3f} toggles per 10 ns, duty {duty:.1%}")
            if FRONT_CLOCK in clocks:
                result["front"] = clocks[FRONT_CLOCK][2] / toggles
                say(f"{workload}: {FRONT_CLOCK} runs {result['front']:.1%} of the window")
            if abs(rate - 2.0) > 0.002 or abs(duty - 0.5) > 0.01:
                problems.append(f"{workload}: adc_clk does not run at 10 ns in the window "
                                f"({rate:.3f} toggles per 10 ns, duty {duty:.1%})")
            if result["edges"] != windows[workload][0]:
                problems.append(f"{workload}: the window ran over edges {result['edges']}, not {windows[workload][0]}")
            results[workload] = result
        if problems:
            fail("; ".join(problems))

    # Check the macros' selects in each window
    misses = []
    macros = macro_instances(netlist)
    if len(macros) != MACROS:
        fail(f"the netlist holds {len(macros)} SRAM macros, not {MACROS}")
    held = {}
    for workload, _ in WORKLOADS:
        ports = macro_ports(results[workload]["saif"], macros)
        problem, held[workload] = check_macros(workload, ports, macros)
        used = sum(1 for name in macros if any(toggles > 0 and share > 0 for toggles, share in ports[name].values()))
        say(f"{workload}: {used} of {len(macros)} SRAM macros clocked and selected in the window")
        for name in held[workload]:
            say(f"{workload}: note: {name} has its memory enable high but its clock stopped")
        if problem:
            misses.append(f"{workload}: {problem}")

    # Power at the typical corner
    figures = power_figures(odb, mode, spef, {workload: results[workload]["saif"] for workload, _ in WORKLOADS}, work)
    rows = []
    for workload, name in WORKLOADS:
        found = figures.get(workload, {})
        groups = found.get("groups", {})
        if not all(group in groups for group in ("Total", "Clock", "Macro", "Pad")):
            fail(f"{workload}: openroad reported no power groups")
        share, pins = coverage(found.get("annotation", {}))
        kinds = sorted(found.get("annotation", {}).get("kinds", {}).items(), key=lambda item: -item[1])
        say(f"{workload}: activity covers {share:.1%} of {pins} pins"
            + (", not " + ", ".join(f"{count} {kind}" for kind, count in kinds[:4]) if kinds else ""))
        cells = [total - macro - pad for total, macro, pad in zip(groups["Total"], groups["Macro"], groups["Pad"])]
        detail = windows[workload][1]
        rows.append({"workload": workload, "run": name, "window": windows[workload][0], "detail": detail,
                     "front": results[workload].get("front"), "held": held[workload],
                     "given": shown(results[workload]["saif"]) if results[workload].get("given") else None,
                     "coverage": share, "cells": cells, "macros": groups["Macro"][3], "pads": groups["Pad"][3],
                     "macro_list": found.get("macros", {}), "clock": groups["Clock"][3],
                     "total": groups["Total"][3]})
        say(f"{workload}: standard cells {cells[3] * 1e3:.3f} mW (internal {cells[0] * 1e3:.3f}, switching "
            f"{cells[1] * 1e3:.3f}, leakage {cells[2] * 1e3:.4f}), macros {groups['Macro'][3] * 1e3:.3f} mW, "
            f"pads {groups['Pad'][3] * 1e3:.3f} mW")
    for row in rows:
        if row["coverage"] < COVERAGE_LIMIT:
            misses.append(f"{row['workload']}: activity covers only {row['coverage']:.1%} of the pins")
    full = rows[0]["cells"][3]
    if full <= 0:
        fail("full-load standard-cell power is not positive")

    # Sort the standard-cell power into units
    names = set()
    for workload, _ in WORKLOADS:
        if not figures[workload].get("cells"):
            fail(f"{workload}: openroad listed no cell power")
        names |= set(figures[workload]["cells"])
    units, standard = cell_units(netlist, names)
    for row in rows:
        add_units(row, figures[row["workload"]]["cells"], units, standard)
    ratios = [("idle / full", rows[1]["cells"][3] / full, IDLE_LIMIT),
              ("partial / full", rows[2]["cells"][3] / full, PARTIAL_LIMIT)]
    for ratio, value, limit in ratios:
        say(f"{ratio}: {value:.1%}, limit {limit:.0%}, {'pass' if value <= limit else 'FAIL'}")
        if value > limit:
            misses.append(f"{ratio} is {value:.1%}, over {limit:.0%}")

    # Report
    used = figures.get("parasitics", "unknown")
    context = {"netlist": shown(netlist), "odb": shown(odb),
               "parasitics": {"spef": f"the SPEF ``{shown(spef) if spef else ''}``",
                              "extract": "extraction of the routed database with the platform's RCX rules",
                              "placement": "placement estimates"}.get(used, used),
               "clocks": figures.get("clocks", "unknown")}
    write_report(args.report, context, rows, ratios)
    say(f"wrote {shown(args.report.absolute())}")
    say(f"took {time.time() - started:.0f} s")
    if misses:
        fail("; ".join(misses))
    say("PASS, idle and partial standard-cell power within their limits")


if __name__ == "__main__":
    main()
