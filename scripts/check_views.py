#!/usr/bin/env python3
"""Hand-off view read-back"""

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
MODES = ["func", "bist", "shift"]
TIME_LIMIT_S = 1200
SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
DONE = "check_views: done"
# Pad ring cells with a layout and no timing
PHYSICAL_ONLY = ("bondpad_", "sg13g2_Corner", "sg13g2_Filler")

problems = []


def say(text):
    print(f"check_views: {text}", flush=True)


def problem(text):
    say(f"FAIL, {text}")
    problems.append(text)


def views(folder):
    names = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v"]
    names += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{mode}.sdc" for mode in MODES]
    return [folder / name for name in names]


def lef_reads():
    """Tcl lines that read the kit's technology and cell abstracts."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    srams = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    files = [platform / name for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef",
                                          "bondpad_70x70.lef")]
    files += [srams / f"{macro}.lef" for macro in SRAMS]
    return "\n".join(f"read_lef {path}" for path in files)


def run_tool(name, command, script, logs):
    """Run one Tcl session and return its output, or None when it did not finish."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(script + f'\nputs "{DONE}"\n')
        path = stream.name
    log = logs / f"{name}.log"
    try:
        done = subprocess.run(command + [path], capture_output=True, text=True, timeout=TIME_LIMIT_S,
                              env={**os.environ, "PROJECT_ROOT": str(ROOT)})
    except FileNotFoundError:
        problem(f"{name}: {command[0]} is not on the path")
        return None
    except subprocess.TimeoutExpired:
        problem(f"{name}: {command[0]} did not finish within {TIME_LIMIT_S} s")
        return None
    finally:
        os.unlink(path)
    output = done.stdout + done.stderr
    log.write_text(output)
    errors = [line for line in output.splitlines() if re.match(r"\s*(\[ERROR|Error|ERROR)", line)]
    if done.returncode or DONE not in done.stdout or errors:
        detail = errors[0] if errors else output.strip().splitlines()[-1] if output.strip() else "no output"
        problem(f"{name}: {command[0]} could not read it ({detail}); see {log}")
        return None
    return output


def report(output, key):
    """The fields of the tool's 'check_views: KEY' lines."""
    found = [line.split()[2:] for line in output.splitlines() if line.startswith(f"check_views: {key} ")]
    return found


def check_gds(path):
    try:
        import klayout.db as kdb
    except ImportError:
        problem("the klayout module is missing from this python (run with $PYTHON_EXE)")
        return None
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        problem(f"GDS: KLayout could not read {path.name} ({error})")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        problem(f"GDS: top cells {tops}, not {TOP} alone")
        return None
    box = layout.cell(TOP).dbbox()
    layers = sum(1 for index in layout.layer_indexes() if not layout.cell(TOP).bbox_per_layer(index).empty())
    say(f"GDS: top cell {TOP}, bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
        f"{box.width():.3f} x {box.height():.3f} um, {layers} layers with shapes, {layout.cells()} cells")
    return box


def check_lef(path, logs):
    script = f"""{lef_reads()}
read_lef {path}
set master [[ord::get_db] findMaster {TOP}]
if {{$master eq "NULL"}} {{
  error "no macro {TOP} in {path.name}"
}}
set dbu [expr {{double([[[ord::get_db] getTech] getDbUnitsPerMicron])}}]
set signals 0
set supplies 0
foreach mterm [$master getMTerms] {{
  if {{[$mterm getSigType] in {{POWER GROUND}}}} {{
    incr supplies
  }} else {{
    incr signals
  }}
}}
set layers {{}}
foreach obstruction [$master getObstructions] {{
  lappend layers [[$obstruction getTechLayer] getName]
}}
puts "check_views: lef [expr {{[$master getWidth] / $dbu}}] [expr {{[$master getHeight] / $dbu}}] $signals $supplies [lsort -unique $layers]"
"""
    output = run_tool("lef", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"], script, logs)
    if output is None:
        return None
    fields = report(output, "lef")
    if not fields:
        problem("LEF: OpenROAD gave no size for the macro")
        return None
    width, height, signals, supplies = float(fields[0][0]), float(fields[0][1]), int(fields[0][2]), int(fields[0][3])
    if signals == 0 or width <= 0 or height <= 0:
        problem(f"LEF: macro {TOP} is {width} x {height} um with {signals} signal pins")
    say(f"LEF: macro {TOP} {width:.3f} x {height:.3f} um, {signals} signal and {supplies} supply pins, "
        f"obstructions on {' '.join(fields[0][4:]) or 'no layer'}")
    return width, height, signals


def check_netlist(path, logs):
    script = f"""{lef_reads()}
read_verilog {path}
link_design {TOP}
set block [ord::get_db_block]
set masters {{}}
foreach inst [$block getInsts] {{
  dict incr masters [[[$inst getMaster] getLib] getName]
}}
puts "check_views: netlist [llength [$block getInsts]] [llength [$block getBTerms]] [llength [$block getNets]] $masters"
"""
    output = run_tool("netlist", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"], script, logs)
    if output is None:
        return None
    fields = report(output, "netlist")
    if not fields or int(fields[0][0]) == 0:
        problem("netlist: OpenROAD linked no instances")
        return None
    instances, ports, nets = (int(value) for value in fields[0][:3])
    libraries = ", ".join(f"{count} from {name}" for name, count in zip(fields[0][3::2], fields[0][4::2]))
    say(f"netlist: {TOP} linked in OpenROAD, {instances} instances ({libraries}), {ports} ports, {nets} nets")
    return ports


def check_models(folder, logs):
    lines = []
    for corner in CORNERS:
        library = f"{TOP}_{corner}"
        lines.append(f"""read_liberty {folder / (library + '.lib')}
set cell [get_lib_cells {library}/{TOP}]
if {{$cell eq ""}} {{
  error "no cell {TOP} in library {library}"
}}
set inputs 0
set outputs 0
foreach pin [get_lib_pins {library}/{TOP}/*] {{
  if {{[get_property $pin direction] eq "input"}} {{
    incr inputs
  }} else {{
    incr outputs
  }}
}}
set clocks [llength [get_lib_pins -quiet {library}/{TOP}/adc_clk]]
puts "check_views: model {corner} $inputs $outputs $clocks"
""")
    output = run_tool("liberty", ["sta", "-no_init", "-no_splash", "-exit"], "\n".join(lines), logs)
    if output is None:
        return
    # A Liberty reader drops a group it cannot use with only a warning
    for warning in (line for line in output.splitlines() if line.startswith("Warning")):
        problem(f"Liberty: {warning}")
    found = {fields[0]: fields[1:] for fields in report(output, "model")}
    for corner in CORNERS:
        if corner not in found:
            problem(f"Liberty: OpenSTA gave no pins for the {corner} model")
            continue
        inputs, outputs, clocks = (int(value) for value in found[corner])
        if inputs == 0 or outputs == 0 or clocks != 1:
            problem(f"Liberty: the {corner} model has {inputs} inputs, {outputs} outputs and {clocks} adc_clk pins")
        say(f"Liberty: {TOP}_{corner}.lib read by OpenSTA, cell {TOP} with {inputs} input and {outputs} output pins "
            "(buses and their bits, supplies as inputs)")
    for corner in CORNERS:
        faults = out_clk_arcs(folder / f"{TOP}_{corner}.lib")
        for fault in faults:
            problem(f"Liberty: {TOP}_{corner}.lib out_clk: {fault}")
        if not faults:
            say(f"Liberty: {TOP}_{corner}.lib out_clk: fall after the rising edge and rise after the falling edge "
                "of adc_clk only")


# out_clk is adc_clk forwarded inverted through a fixed delay (Interface,
# Output bus): each edge of adc_clk moves out_clk one way only
OUT_CLK_ARCS = {"rising_edge": {"cell_fall", "fall_transition"}, "falling_edge": {"cell_rise", "rise_transition"}}


def out_clk_arcs(path):
    """Problems with the out_clk arcs of one model: one arc for each adc_clk edge, each with the tables of
    the edge that the inversion gives only, and a delay over 0 at the first load."""
    text = path.read_text(errors="replace")
    start = re.search(r'^\s*pin\("?out_clk"?\)\s*\{', text, re.M)
    if not start:
        return ["no out_clk pin"]
    depth, end = 0, None
    for index in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            end = index
            break
    if end is None:
        return ["the out_clk pin group does not close"]
    body = text[start.end():end]
    found, faults = {}, []
    for arc in re.split(r"\btiming\(\)\s*\{", body)[1:]:
        kind = re.search(r"timing_type\s*:\s*(\w+)", arc)
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', arc)
        kind = kind[1] if kind else "none"
        tables = set(re.findall(r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", arc))
        found[kind] = tables
        if not related or related[1] != "adc_clk":
            faults.append(f"{kind} arc not from adc_clk")
        if kind not in OUT_CLK_ARCS:
            faults.append(f"an arc of timing_type {kind}")
        elif tables != OUT_CLK_ARCS[kind]:
            faults.append(f"{kind} arc with {', '.join(sorted(tables))}, expected {', '.join(sorted(OUT_CLK_ARCS[kind]))}")
        for table in tables & {"cell_rise", "cell_fall"}:
            values = re.search(table + r'\s*\(\w*\)\s*\{[^}]*values\("([^"]*)"', arc)
            if not values or float(values[1].split(",")[0]) <= 0:
                faults.append(f"{kind} {table} not over 0 ns at the first load")
    if set(found) != set(OUT_CLK_ARCS):
        faults.append(f"arcs {', '.join(sorted(found))}, expected {', '.join(sorted(OUT_CLK_ARCS))}")
    return faults


def netlist_reads(folder, corner):
    return f"""set corner {corner}
source {ROOT / 'flow/corner_libs.tcl'}
read_verilog {folder / (TOP + '.v')}
link_design {TOP}
puts "check_views: linked"
"""


def linked(name, output):
    """The session's output after the link, with the link's black boxes judged."""
    before, _, after = output.partition("check_views: linked")
    for module in sorted(set(re.findall(r"module (\S+) not found", before))):
        if not module.startswith(PHYSICAL_ONLY):
            problem(f"{name}: no Liberty for {module}, linked as a black box")
    return after


def check_spef(folder, corner, logs):
    spef = folder / f"{TOP}_{corner}.spef"
    script = netlist_reads(folder, corner) + f"""read_spef {spef}
with_output_to_variable text {{ report_parasitic_annotation -report_unannotated }}
puts $text
set kinds {{port 0 pad 0 floating 0 other 0}}
foreach line [split $text \\n] {{
  set name [string trim $line]
  if {{$name eq "" || [string match Found* $name]}} continue
  set pin [get_pins -quiet $name]
  if {{[get_ports -quiet $name] ne ""}} {{
    dict incr kinds port
  }} elseif {{[string match */pad $name]}} {{
    dict incr kinds pad
  }} elseif {{$pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] <= 1}} {{
    dict incr kinds floating
  }} else {{
    dict incr kinds other
    puts "check_views: other $name"
  }}
}}
puts "check_views: unannotated $kinds"
puts "check_views: nets [llength [get_nets -hierarchical *]]"
"""
    output = run_tool(f"spef_{corner}", ["sta", "-no_init", "-no_splash", "-exit"], script, logs)
    if output is None:
        return
    output = linked(f"SPEF {corner}", output)
    unannotated = re.search(r"Found (\d+) unannotated drivers", output)
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    kinds = report(output, "unannotated")
    nets = report(output, "nets")
    if not unannotated or not partial or not kinds or not nets:
        problem(f"SPEF {corner}: no annotation report from OpenSTA")
        return
    kinds = dict(zip(kinds[0][0::2], (int(value) for value in kinds[0][1::2])))
    with open(spef) as stream:
        head = stream.read(4000)
    unit = re.search(r"\*C_UNIT\s+(\S+)\s+(\S+)", head)
    named = len(re.findall(r"^\*D_NET ", spef.read_text(), re.M))

    # Only drivers without wires may lack parasitics
    # Ports reach their pads and the pads their ports by abutment, and the
    # tree's dummy loads drive nothing, so none of these has a wire to extract.
    if kinds["other"]:
        others = [fields[0] for fields in report(output, "other")]
        problem(f"SPEF {corner}: {kinds['other']} drivers with wires unannotated ({', '.join(others[:5])})")
    if int(partial.group(1)):
        problem(f"SPEF {corner}: {partial.group(1)} drivers partly annotated")
    if not unit:
        problem(f"SPEF {corner}: no C_UNIT in the header")
    say(f"SPEF {corner}: {named} nets in the file, {nets[0][0]} in the linked netlist, capacitance unit "
        f"{' '.join(unit.groups()) if unit else 'missing'}; {unannotated.group(1)} drivers without parasitics "
        f"({kinds['port']} ports, {kinds['pad']} pad outputs, {kinds['floating']} unconnected outputs, "
        f"{kinds['other']} others), {partial.group(1)} partly annotated")


def check_sdc(folder, mode, logs):
    script = netlist_reads(folder, "typ") + f"""read_sdc {folder / (mode + '.sdc')}
foreach clock [all_clocks] {{
  if {{[$clock is_generated]}} {{
    puts "check_views: clock [get_name $clock] generated"
  }} else {{
    puts "check_views: clock [get_name $clock] [get_property $clock period]"
  }}
}}
"""
    output = run_tool(f"sdc_{mode}", ["sta", "-no_init", "-no_splash", "-exit"], script, logs)
    if output is None:
        return
    output = linked(f"SDC {mode}", output)
    clocks = report(output, "clock")
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    if not clocks:
        problem(f"SDC {mode}: no clock defined")
    for warning in warnings:
        problem(f"SDC {mode}: {warning}")
    named = [f"{name} {float(period):g} ns" if period != "generated" else f"{name} generated"
             for name, period in clocks]
    say(f"SDC {mode}: read by OpenSTA on the netlist, clocks {', '.join(named)}, {len(warnings)} warnings")


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with the tool that uses it")
    parser.add_argument("folder", nargs="?", type=Path, default=HANDOFF, help="hand-off folder")
    parser.add_argument("--logs", type=Path, help="folder for the tools' logs (default: FOLDER/../check_views)")
    args = parser.parse_args()
    folder = args.folder.absolute()
    logs = (args.logs or folder.parent / "check_views").absolute()
    logs.mkdir(parents=True, exist_ok=True)
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        if variable not in os.environ:
            problem(f"{variable} is not set")
    if problems:
        sys.exit(1)
    say(f"views in {folder}, logs in {logs}")

    # Look for every view
    present = []
    for path in views(folder):
        if not path.is_file():
            problem(f"{path.name} is missing")
        elif path.stat().st_size == 0:
            problem(f"{path.name} is empty")
        else:
            say(f"{path.name}: {path.stat().st_size / 1e6:.3f} MB")
            present.append(path.name)

    # Read the layout and the abstract
    say("reading the GDS in KLayout")
    box = check_gds(folder / f"{TOP}.gds") if f"{TOP}.gds" in present else None
    say("reading the LEF in OpenROAD")
    abstract = check_lef(folder / f"{TOP}.lef", logs) if f"{TOP}.lef" in present else None
    if box and abstract and (abs(box.width() - abstract[0]) > 1 or abs(box.height() - abstract[1]) > 1):
        problem(f"the GDS is {box.width():.3f} x {box.height():.3f} um, the LEF {abstract[0]} x {abstract[1]} um")

    # Link the netlist
    say("linking the netlist in OpenROAD")
    ports = check_netlist(folder / f"{TOP}.v", logs) if f"{TOP}.v" in present else None
    if ports is not None and abstract and ports < abstract[2]:
        problem(f"the netlist has {ports} ports, the LEF {abstract[2]} signal pins")

    # Read the timing models, parasitics and constraints
    say("reading the timing models in OpenSTA")
    if all(f"{TOP}_{corner}.lib" in present for corner in CORNERS):
        check_models(folder, logs)
    if f"{TOP}.v" in present:
        for corner in CORNERS:
            if f"{TOP}_{corner}.spef" in present:
                say(f"reading the {corner} SPEF in OpenSTA")
                check_spef(folder, corner, logs)
        for mode in MODES:
            if f"{mode}.sdc" in present:
                say(f"reading {mode}.sdc in OpenSTA")
                check_sdc(folder, mode, logs)

    if problems:
        say(f"FAIL, {len(problems)} problems in the hand-off views")
        sys.exit(1)
    say(f"PASS, {len(present)} views read back")


if __name__ == "__main__":
    main()
