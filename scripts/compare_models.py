#!/usr/bin/env python3
"""Hand-off timing models against flat timing

For each corner, OpenSTA times the hand-off netlist with its SPEF (flat), and
then a one-instance wrapper of the hand-off Liberty model (model), under the
same constraints: the functional ones the model was written with (func.sdc
without board drivers and without the out_clk clock, as flow/handoff.tcl
writes it), with the bus, out_clk and the rest of the outputs timed from
adc_clk at an output delay of 0, and without the on-chip-variation derates,
since write_timing_model leaves them out of the model's arcs. For every
signal port, the worst setup and hold slack of the paths from an input or to
an output must agree within the tolerance (0.05 ns, the hold uncertainty the
constraints carry). A port timed in one session and not in the other is a
failure; so is a session that does not finish or reports no port.

One comparison is reported and not judged: the setup of rst_n, which the
specification budgets with set_max_delay -ignore_clock_latency. A model's
recovery arc already holds the clock latency, which that budget leaves out,
so the model cannot express it.

A third session times the flat views with the derates, and the report gives
how much slack the derates take at the inputs and outputs, which the models
do not carry.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HANDOFF = ROOT / "build/flow/handoff"
TOP = "ofdr_chip"
CORNERS = ["slow", "typ", "fast"]
TIME_LIMIT_S = 1800
DONE = "compare_models: done"
# The lines flow/handoff.tcl drops from func.sdc before it writes the model
DROPPED = re.compile(r"^\s*(set_driving_cell\s|create_generated_clock -name out_clk\s|"
                     r"set_clock_uncertainty .*out_clk|set_output_delay -clock out_clk\s)")
DROPPED_COUNT = 6
DERATE = re.compile(r"^\s*set_timing_derate\s")
DERATE_COUNT = 4
TOLERANCE = 0.05
# Compared and reported, not judged (see above)
NOT_JUDGED = {("rst_n", "setup")}
# Outputs whose functional constraint is against out_clk, and out_clk itself
FROM_ADC_CLK = "out_data[*] out_valid out_frame out_clk"
# Ports that carry a clock or a case value, and supplies
NOT_TIMED = {"adc_clk", "spi_sck", "test_mode", "scan_en", "VDD", "VSS", "IOVDD", "IOVSS"}

problems = []


def say(text):
    print(f"compare_models: {text}", flush=True)


def problem(text):
    say(f"FAIL, {text}")
    problems.append(text)


def constraints(folder, derates):
    """The model's constraints, with the out_clk outputs timed from adc_clk."""
    lines = (folder / "func.sdc").read_text().split("\n")
    kept = [line for line in lines if not DROPPED.match(line)]
    if len(lines) - len(kept) != DROPPED_COUNT:
        problem(f"func.sdc: expected {DROPPED_COUNT} driver and out_clk lines, found {len(lines) - len(kept)}")
    if not derates:
        derate_lines = [line for line in kept if DERATE.match(line)]
        if len(derate_lines) != DERATE_COUNT:
            problem(f"func.sdc: expected {DERATE_COUNT} set_timing_derate lines, found {len(derate_lines)}")
        kept = [line for line in kept if not DERATE.match(line)]
    kept.append(f"set_output_delay -clock adc_clk -max 0.0 [get_ports {{{FROM_ADC_CLK}}}]")
    kept.append(f"set_output_delay -clock adc_clk -min 0.0 [get_ports {{{FROM_ADC_CLK}}}]")
    return "\n".join(kept) + "\n"


def wrapper(library):
    """A Verilog top with one instance of the model, port for port."""
    text = library.read_text()
    pins = re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text)
    buses = {}
    singles = []
    for name, direction in pins:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if found:
            buses.setdefault(found.group(1), [direction, set()])[1].add(int(found.group(2)))
        elif direction in ("input", "output"):
            singles.append((name, direction))
    ports = [name for name, _ in singles] + sorted(buses)
    lines = [f"module {TOP}_wrap ({', '.join(ports)});"]
    for name, direction in singles:
        lines.append(f"  {direction} {name};")
    for name, (direction, bits) in sorted(buses.items()):
        lines.append(f"  {direction} [{max(bits)}:{min(bits)}] {name};")
    lines.append(f"  {TOP} u_chip ({', '.join(f'.{name}({name})' for name in ports)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", len(singles) + sum(len(bits) for _, bits in buses.values())


REPORT = f"""
set_propagated_clock [all_clocks]
set skip {{{' '.join(sorted(NOT_TIMED))}}}
foreach port [concat [all_inputs] [all_outputs]] {{
  set name [get_full_name $port]
  if {{[regsub {{\\[.*}} $name {{}}] in $skip}} continue
  if {{[get_property $port direction] eq "input"}} {{
    set side -from
  }} else {{
    set side -to
  }}
  set slacks {{}}
  foreach delay {{max min}} {{
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    # One path end comes back for each path group; the worst one counts
    set worst none
    foreach end $ends {{
      set slack [get_property $end slack]
      if {{$worst eq "none" || $slack < $worst}} {{
        set worst $slack
      }}
    }}
    lappend slacks [expr {{$worst eq "none" ? "none" : [format %.4f $worst]}}]
  }}
  puts "compare_models: port $name $slacks"
}}
"""


def run_sta(name, script, logs):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script + f'\nputs "{DONE}"\n')
        path = stream.name
    log = logs / f"{name}.log"
    try:
        done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", path], capture_output=True, text=True,
                              timeout=TIME_LIMIT_S, env={**os.environ, "PROJECT_ROOT": str(ROOT)})
    except subprocess.TimeoutExpired:
        problem(f"{name}: OpenSTA did not finish in {TIME_LIMIT_S} s")
        return None
    finally:
        os.unlink(path)
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or DONE not in done.stdout:
        problem(f"{name}: OpenSTA stopped with code {done.returncode} (log {log})")
        return None
    ports = {}
    for line in done.stdout.splitlines():
        fields = line.split()
        if line.startswith("compare_models: port ") and len(fields) == 5:
            ports[fields[2]] = [None if value == "none" else float(value) for value in fields[3:]]
        elif line.startswith("compare_models: port "):
            problem(f"{name}: unparsed line '{line}'")
    if not ports:
        problem(f"{name}: no port reported")
    return ports


def flat_session(folder, corner, logs, sdc, name):
    return run_sta(name, f"""set corner {corner}
source {ROOT / 'flow/corner_libs.tcl'}
read_verilog {folder / (TOP + '.v')}
link_design {TOP}
read_spef {folder / (TOP + '_' + corner + '.spef')}
read_sdc {sdc}
""" + REPORT, logs)


def compare(folder, corner, logs, tolerance):
    sdc = logs / "compare.sdc"
    sdc.write_text(constraints(folder, derates=False))
    derated = logs / "compare_derated.sdc"
    derated.write_text(constraints(folder, derates=True))
    flat = flat_session(folder, corner, logs, sdc, f"flat_{corner}")
    library = folder / f"{TOP}_{corner}.lib"
    text, count = wrapper(library)
    top = logs / f"wrap_{corner}.v"
    top.write_text(text)
    model = run_sta(f"model_{corner}", f"""read_liberty {library}
read_verilog {top}
link_design {TOP}_wrap
read_sdc {sdc}
""" + REPORT, logs)
    flat_derated = flat_session(folder, corner, logs, derated, f"flat_derated_{corner}")
    if flat is None or model is None or flat_derated is None:
        return
    worst = (0.0, "")
    misses = []
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problem(f"{corner}: port {port} reported only by the {'flat' if port in flat else 'model'} session")
            continue
        for kind, a, b in zip(("setup", "hold"), flat[port], model[port]):
            if (a is None) != (b is None):
                problem(f"{corner}: {port} {kind} timed only by the {'flat' if a is not None else 'model'} session")
                continue
            if a is None:
                continue
            error = b - a
            if (port, kind) in NOT_JUDGED:
                say(f"{corner}: {port} {kind} not judged: flat {a:+.3f} ns, model {b:+.3f} ns ({error:+.3f} ns)")
                continue
            if abs(error) > abs(worst[0]):
                worst = (error, f"{port} {kind}: flat {a:+.3f} ns, model {b:+.3f} ns")
            if abs(error) > tolerance:
                misses.append(f"{port} {kind} flat {a:+.3f} model {b:+.3f}")
    for miss in misses:
        problem(f"{corner}: {miss} ns, off by more than {tolerance:.3f} ns")
    timed = sum(1 for port in flat if port in model)
    say(f"{corner}: {timed} ports timed in both sessions ({count} signal pins in the model), "
        f"{len(misses)} over {tolerance:.3f} ns; largest difference {worst[0]:+.4f} ns ({worst[1] or 'none'})")

    # What the derates take, which the models do not carry
    for direction, ports in (("inputs", [p for p in flat if p in flat_derated and not p.startswith("out")
                                         and p not in ("irq", "spi_miso")]),
                             ("outputs", [p for p in flat if p in flat_derated and (p.startswith("out")
                                          or p in ("irq", "spi_miso"))])):
        loss = []
        for kind, index in (("setup", 0), ("hold", 1)):
            pairs = [(flat[p][index] - flat_derated[p][index], p) for p in ports
                     if (p, kind) not in NOT_JUDGED and flat[p][index] is not None
                     and flat_derated[p][index] is not None]
            if not pairs:
                problem(f"{corner}: no {direction} {kind} slack in the derated flat session")
                continue
            most, port = max(pairs)
            loss.append(f"{kind} up to {most:.3f} ns ({port})")
        say(f"{corner}: the derates take from the {direction}' slack: {', '.join(loss)}")


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off timing models with flat timing")
    parser.add_argument("folder", nargs="?", type=Path, default=HANDOFF, help="hand-off folder")
    parser.add_argument("--logs", type=Path, help="folder for the sessions' logs (default: FOLDER/../compare_models)")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help=f"largest slack difference, ns ({TOLERANCE})")
    args = parser.parse_args()
    folder = args.folder.absolute()
    logs = (args.logs or folder.parent / "compare_models").absolute()
    logs.mkdir(parents=True, exist_ok=True)
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            problem(f"{variable} is not set")
    if problems:
        sys.exit(1)
    say(f"views in {folder}, logs in {logs}")
    for corner in args.corners:
        compare(folder, corner, logs, args.tolerance)
    if problems:
        say(f"FAIL, {len(problems)} problems")
        sys.exit(1)
    say(f"PASS, models within {args.tolerance:.3f} ns of flat timing at {', '.join(args.corners)}")


if __name__ == "__main__":
    main()
