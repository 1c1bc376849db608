#!/usr/bin/env python3
# Prerequisites of make signoff

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Tools that the flow, the sign-off command and the project's scripts call
COMMANDS = ["make", "yosys", "openroad", "sta", "klayout", "magic", "netgen", "verilator", "iverilog", "vvp", "signoff"]

# Python modules, by the interpreter that imports them
MODULES = {
    "PYTHON": ["numpy", "matplotlib"],
    "PYTHON_EXE": ["klayout.db"],
}

# Kit and flow views
KIT_PATHS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef",
    "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc",
]
FREE_GB = 20

misses = []


def check(ok, what, fix=""):
    print(f"prerequisites: {'ok  ' if ok else 'MISS'} {what}" + ("" if ok or not fix else f" ({fix})"), flush=True)
    if not ok:
        misses.append(what)


def main():
    for command in COMMANDS:
        check(shutil.which(command) is not None, f"{command} on the path", "install it or add it to PATH")

    # Yosys must bring its SystemVerilog front end
    if shutil.which("yosys"):
        result = subprocess.run(["yosys", "-q", "-p", "help read_slang"], capture_output=True, text=True)
        check(result.returncode == 0, "yosys with read_slang built in")

    for variable, modules in MODULES.items():
        python = os.environ.get(variable, "python3")
        for module in modules:
            result = subprocess.run([python, "-c", f"import {module}"], capture_output=True, text=True)
            check(result.returncode == 0, f"{module} for {python} (${variable})",
                  f"{python} -m pip install {module.split('.')[0]}")

    pdk_root = os.environ.get("PDK_ROOT")
    check(bool(pdk_root), "PDK_ROOT set")
    for path in KIT_PATHS:
        check(bool(pdk_root) and Path(pdk_root, path).is_file(), f"$PDK_ROOT/{path}")
    flow_home = os.environ.get("FLOW_HOME")
    check(bool(flow_home) and Path(flow_home, "platforms/ihp-sg13g2/config.mk").is_file(),
          "$FLOW_HOME/platforms/ihp-sg13g2/config.mk")

    build = ROOT / "build"
    build.mkdir(exist_ok=True)
    free = shutil.disk_usage(build).free / 1e9
    check(free >= FREE_GB, f"{FREE_GB} GB free under build/", f"{free:.0f} GB free")

    if misses:
        print(f"prerequisites: FAIL, {len(misses)} missing: {', '.join(misses)}")
        sys.exit(1)
    print("prerequisites: PASS")


if __name__ == "__main__":
    main()
