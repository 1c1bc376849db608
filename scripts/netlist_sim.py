#!/usr/bin/env python3
"""Gate-level simulation builder

Usage from a script:
    netlist = netlist_sim.write_netlist(odb, netlist_sim.BUILD / "4_cts.v")
    binary = netlist_sim.build(netlist, [bench], netlist_sim.BUILD / "name", top="name_tb")
    output = netlist_sim.simulate(binary, ["+plusarg=1"], netlist_sim.BUILD / "name/run.log")
Usage from the shell: python3 scripts/netlist_sim.py NETLIST TOP BENCH...
"""

import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build/gls"
RESULTS = ROOT / "build/flow/results/ihp-sg13g2/ofdr_chip/base"
FINAL_ODB = RESULTS / "6_final.odb"
FINAL_NETLIST = RESULTS / "6_final.v"

# Tool threads, NUM_CORES when set
THREADS = int(os.environ.get("NUM_CORES", "4"))
BUILD_LIMIT_S = 1200
LIBERTY = "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PAD_MODELS = [ROOT / "tb/sim_cells.sv", ROOT / "tb/netlist/pad_ring.sv"]
SRAM_MODELS = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

# Cells with no logic, left out of netlists written here
PHYSICAL_ONLY = re.compile(r"^(bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+|sg13g2_fill_\d+|sg13g2_decap_\d+)$")

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
                      "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-COMBDLY"]


class SimError(Exception):
    pass


def say(message):
    print(f"netlist_sim: {message}", flush=True)


def kit():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SimError("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2/libs.ref"
    if not libs.is_dir():
        raise SimError(f"{libs} does not exist")
    return libs


def run_tool(command, log, limit, cwd=ROOT):
    """Run a tool with its output in log; return the output, raise on failure."""
    try:
        result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True,
                                timeout=limit)
    except FileNotFoundError:
        raise SimError(f"{command[0]} is not on the path")
    except subprocess.TimeoutExpired:
        raise SimError(f"{Path(str(command[0])).name} did not finish within {limit} s")
    output = result.stdout + result.stderr
    Path(log).write_text(output)
    if result.returncode != 0:
        errors = [line for line in output.splitlines() if re.search(r"error", line, re.IGNORECASE)]
        shown = "\n".join(errors[:20]) or "\n".join(output.splitlines()[-20:])
        raise SimError(f"{Path(str(command[0])).name} stopped with exit code {result.returncode}, "
                       f"see {log}\n{shown}")
    return output


# Liberty reading

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(text):
    """Parse Liberty text into nested (kind, arguments, attributes, children) tuples."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statements():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                parts = []
                position += 1
                while tokens[position] != ";":
                    parts.append(value(tokens[position]))
                    position += 1
                position += 1
                attributes[name] = " ".join(parts)
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_children = statements()
                    position += 1
                    children.append((name, arguments, inner_attributes, inner_children))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise SimError(f"Liberty: unexpected '{tokens[position]}' after '{name}'")
        return attributes, children

    _, top = statements()
    return top


def liberty_cells(path):
    groups = liberty_groups(Path(path).read_text())
    if not groups or groups[0][0] != "library":
        raise SimError(f"{path} holds no Liberty library")
    return {arguments[0]: (attributes, children)
            for kind, arguments, attributes, children in groups[0][3] if kind == "cell"}


# Liberty functions to Verilog

def verilog_expression(function, names):
    """Turn a Liberty function into a fully bracketed Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise SimError(f"Liberty: cannot read function '{function}'")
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
            inner = either()
            if take() != ")":
                raise SimError(f"Liberty: unbalanced brackets in '{function}'")
            result = inner
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token == "!":
            result = f"(~{primary()})"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = names.get(token, token)
        else:
            raise SimError(f"Liberty: unexpected '{token}' in '{function}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!", "0", "1")
                                                              or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    result = either()
    if position != len(tokens):
        raise SimError(f"Liberty: trailing tokens in '{function}'")
    return result


def condition(expression, names, wires, label):
    """Sensitivity and active test of a Liberty condition, adding a wire when it is no plain pin."""
    plain = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", expression)
    if plain:
        pin = names.get(plain.group(2), plain.group(2))
        if plain.group(1):
            return f"negedge {pin}", f"!{pin}"
        return f"posedge {pin}", pin
    wires.append(f"  wire {label} = {verilog_expression(expression, names)};")
    return f"posedge {label}", label


def cell_model(name, attributes, children):
    """Verilog model of one Liberty cell, or None when the cell has no readable function."""
    pins = [(arguments[0], pin_attributes) for kind, arguments, pin_attributes, _ in children
            if kind == "pin" and pin_attributes.get("direction") in ("input", "output", "inout")]
    lines = []
    body = []
    wires = []

    # Declare the ports
    for pin, pin_attributes in pins:
        lines.append(f"  {pin_attributes['direction']} {pin};")

    # Storage groups
    storage = [(kind, arguments, group) for kind, arguments, group, _ in children if kind in ("ff", "latch")]
    names = {}
    if storage:
        kind, arguments, group = storage[0]
        true_name, inverse_name = arguments
        names = {true_name: "state", inverse_name: "state_inverse"}
        body.append("  reg state;")
        body.append("  reg state_inverse;")
        clear = group.get("clear")
        preset = group.get("preset")
        levels = {"H": "1'b1", "L": "1'b0", "X": "1'bx"}
        both_true = levels.get(group.get("clear_preset_var1"), "state")
        both_inverse = levels.get(group.get("clear_preset_var2"), "state_inverse")
        if kind == "ff":
            clock, _ = condition(group["clocked_on"], names, wires, "clock")
            sensitivity = [clock]
            branches = []
            tests = {}
            for label, expression in (("clear", clear), ("preset", preset)):
                if expression:
                    sense, tests[label] = condition(expression, names, wires, label)
                    sensitivity.append(sense)
            if clear and preset:
                branches.append((f"{tests['clear']} && {tests['preset']}", both_true, both_inverse))
            if clear:
                branches.append((tests["clear"], "1'b0", "1'b1"))
            if preset:
                branches.append((tests["preset"], "1'b1", "1'b0"))
            next_state = verilog_expression(group["next_state"], names)
            body.append(f"  always @({' or '.join(sensitivity)}) begin")
            for index, (test, level, inverse) in enumerate(branches):
                body.append(f"    {'if' if index == 0 else 'else if'} ({test}) begin")
                body.append(f"      state <= {level};")
                body.append(f"      state_inverse <= {inverse};")
                body.append("    end")
            body.append("    else begin" if branches else "    begin")
            body.append(f"      state <= {next_state};")
            body.append(f"      state_inverse <= ~({next_state});")
            body.append("    end")
            body.append("  end")
        else:
            enable = verilog_expression(group["enable"], names)
            data = verilog_expression(group["data_in"], names)
            body.append("  always_latch begin")
            first = True
            if clear:
                body.append(f"    if ({verilog_expression(clear, names)}) begin state = 1'b0; state_inverse = 1'b1; end")
                first = False
            if preset:
                body.append(f"    {'if' if first else 'else if'} ({verilog_expression(preset, names)}) begin "
                            "state = 1'b1; state_inverse = 1'b0; end")
                first = False
            body.append(f"    {'if' if first else 'else if'} ({enable}) begin state = {data}; state_inverse = ~({data}); end")
            body.append("  end")

    # Integrated clock gates
    # The Liberty gives these cells a statetable only. The model latches the
    # enable while the clock is low and ands it with the clock, as the
    # statetable and state_function of sg13g2_lgcp_1 and sg13g2_slgcp_1 say.
    gating = attributes.get("clock_gating_integrated_cell")
    if gating:
        role = {}
        for pin, pin_attributes in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin_attributes.get(key) == "true":
                    role[key] = pin
        if gating not in ("latch_posedge", "latch_posedge_precontrol") or len(role) != (4 if "precontrol" in gating else 3):
            return None
        enable = role["clock_gate_enable_pin"]
        if "clock_gate_test_pin" in role:
            enable = f"{enable} | {role['clock_gate_test_pin']}"
        body.append("  reg enable_latched;")
        body.append(f"  always_latch if (!{role['clock_gate_clock_pin']}) enable_latched = {enable};")
        body.append(f"  assign {role['clock_gate_out_pin']} = {role['clock_gate_clock_pin']} & enable_latched;")

    # Combinational outputs
    for pin, pin_attributes in pins:
        if pin_attributes["direction"] != "output" or (gating and pin_attributes.get("clock_gate_out_pin") == "true"):
            continue
        function = pin_attributes.get("function")
        if function is None:
            return None
        value = verilog_expression(function, names)
        three_state = pin_attributes.get("three_state")
        if three_state:
            value = f"{verilog_expression(three_state, names)} ? 1'bz : {value}"
        body.append(f"  assign {pin} = {value};")

    header = f"module {name} ({', '.join(pin for pin, _ in pins)});"
    return "\n".join([header, *lines, *wires, *body, "endmodule", ""])


def write_cell_models(out_path):
    """Write Verilog models of every Liberty cell with a function; return the modelled names."""
    liberty = kit() / LIBERTY
    if not liberty.exists():
        raise SimError(f"{liberty} does not exist")
    cells = liberty_cells(liberty)
    models = [f"// Generated by scripts/netlist_sim.py from {liberty.name}", ""]
    modelled = set()
    for name, (attributes, children) in sorted(cells.items()):
        model = cell_model(name, attributes, children)
        if model is not None:
            models.append(model)
            modelled.add(name)
    Path(out_path).write_text("\n".join(models))
    return modelled, set(cells) - modelled


# Netlist handling

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def used_cells(netlist):
    counts = {}
    for match in INSTANCE.finditer(Path(netlist).read_text()):
        if match.group(1) not in KEYWORDS:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", Path(path).read_text(), re.MULTILINE))


def write_netlist(odb, out_path):
    """Write the Verilog netlist of a database without its physical-only cells."""
    odb = Path(odb)
    out_path = Path(out_path)
    if not odb.exists():
        raise SimError(f"{odb} does not exist")
    if out_path.exists() and out_path.stat().st_mtime > odb.stat().st_mtime:
        say(f"netlist {out_path} is newer than {odb.name}, reused")
        return out_path
    out_path.parent.mkdir(parents=True, exist_ok=True)
    script = out_path.with_suffix(".tcl")
    script.write_text(f"""\
read_db {{{odb}}}
set removed {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    if {{[regexp {{{PHYSICAL_ONLY.pattern}}} [$master getName]]}} {{
      lappend removed [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $removed {{{out_path}}}
puts "netlist written without [llength $removed] physical-only masters"
""")
    say(f"writing {out_path.name} from {odb}")
    run_tool(["openroad", "-threads", THREADS, "-exit", "-no_init", script], out_path.with_suffix(".log"), 600)
    if not out_path.exists():
        raise SimError(f"openroad wrote no {out_path}")
    return out_path


def copy_sram_models(out_dir, patch=None):
    """Copy the kit SRAM models into out_dir, passing each text through patch(name, text) if given."""
    source = kit() / "sg13g2_sram/verilog"
    target = Path(out_dir) / "sram"
    target.mkdir(parents=True, exist_ok=True)
    copies = []
    for name in SRAM_MODELS:
        if not (source / name).exists():
            raise SimError(f"{source / name} does not exist")
        text = (source / name).read_text()
        if patch is not None:
            text = patch(name, text)
        (target / name).write_text(text)
        copies.append(target / name)
    return copies


def build(netlist, bench_files, out_dir, top, trace=False, sram_patch=None, defines=()):
    """Compile a netlist with its bench into a Verilator binary and return the binary's path.

    With trace set, the bench's $dumpfile and $dumpvars write an FST file.
    sram_patch(name, text) may change each kit SRAM model as it is copied.
    """
    netlist = Path(netlist).absolute()
    out_dir = Path(out_dir).absolute()
    bench_files = [Path(path).absolute() for path in bench_files]
    for path in [netlist, *bench_files, *PAD_MODELS]:
        if not path.exists():
            raise SimError(f"{path} does not exist")
    out_dir.mkdir(parents=True, exist_ok=True)

    # Generate the cell models and copy the macro models
    cells_file = out_dir / "cells.v"
    modelled, skipped = write_cell_models(cells_file)
    say(f"{len(modelled)} cell models from the Liberty" + (f", none for {', '.join(sorted(skipped))}" if skipped else ""))
    srams = copy_sram_models(out_dir, sram_patch)

    # Check that every instantiated cell has a model
    used = used_cells(netlist)
    known = set(modelled)
    for path in [*PAD_MODELS, *srams, *bench_files]:
        known |= defined_modules(path)
    known |= defined_modules(netlist)
    missing = sorted(name for name in used if name not in known)
    if missing:
        raise SimError(f"no model for {', '.join(missing)} in {netlist.name}")
    say(f"{netlist.name}: {sum(used.values())} instances of {len(used)} cells, every cell has a model")

    # Compile
    binary = out_dir / "obj/sim"
    command = ["verilator", "--binary", "--timing", "--top-module", top, "-j", THREADS,
               "--build-jobs", THREADS, "--timescale", "1ns/1ps", "--x-initial", "unique",
               "--x-assign", "unique", "+define+FUNCTIONAL", *[f"+define+{name}" for name in defines],
               *VERILATOR_WARNINGS, "-Mdir", out_dir / "obj", "-o", "sim"]
    if trace:
        command += ["--trace-fst"]
    command += [*bench_files, netlist, cells_file, *PAD_MODELS, *srams]

    # Reuse the last binary when the command and every source are unchanged
    stamp = out_dir / "build.stamp"
    signature = "\n".join([" ".join(str(part) for part in command),
                           *[f"{path} {hashlib.sha1(Path(path).read_bytes()).hexdigest()}"
                             for path in command if isinstance(path, Path) and path.is_file()]])
    if binary.exists() and stamp.exists() and stamp.read_text() == signature:
        say(f"sources unchanged, reusing {binary}")
        return binary
    stamp.unlink(missing_ok=True)
    say(f"compiling {top} with {netlist.name} in {out_dir}")
    start = time.monotonic()
    run_tool(command, out_dir / "verilator.log", BUILD_LIMIT_S)
    if not binary.exists():
        raise SimError(f"verilator wrote no {binary}")
    stamp.write_text(signature)
    say(f"compiled in {time.monotonic() - start:.0f} s")
    return binary


def simulate(binary, plusargs, log, limit=600, seed=1):
    """Run a built model and return its output, raising if it stops with an error or runs too long.

    Every register and memory bit starts at a random value drawn from seed.
    """
    start = time.monotonic()
    output = run_tool([Path(binary).absolute(), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *plusargs],
                      log, limit)
    say(f"{Path(log).name}: ran in {time.monotonic() - start:.0f} s")
    return output


if __name__ == "__main__":
    # Build a netlist with a bench from the command line
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_sim.py NETLIST TOP BENCH... (builds into build/gls/<TOP>)")
    try:
        print(build(sys.argv[1], sys.argv[3:], BUILD / sys.argv[2], sys.argv[2]))
    except SimError as error:
        sys.exit(f"netlist_sim: FAIL, {error}")
