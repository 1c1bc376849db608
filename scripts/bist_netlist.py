#!/usr/bin/env python3
"""Memory BIST on the gate-level netlist

Usage: python3 scripts/bist_netlist.py [--netlist FILE] [--out DIR] [--macro NAME] [--word N] [--bit N] [--value 0|1]
                                      [--skip-chip-bench]
"""

import argparse
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import netlist_sim

# Macro instances and their BIST_RESULT bits
MACROS = {
    "hist_ram": ("u_core.u_hist_ram.u_macro", 0),
    "align_ram": ("u_core.u_align_ram.u_macro", 1),
    "obuf_ram": ("u_core.u_obuf_ram.u_macro", 2),
    "bank_ram0": ("u_core.u_bank_ram0.u_macro", 3),
    "bank_ram1": ("u_core.u_bank_ram1.u_macro", 4),
    "bank_ram2": ("u_core.u_bank_ram2.u_macro", 5),
    "bank_ram3": ("u_core.u_bank_ram3.u_macro", 6),
}
WORDS = {"hist_ram": 256, "align_ram": 256, "obuf_ram": 512}
RESULT_DONE = 0x100
ID_VALUE = 0x0FD20001
STATUS_DONE = 1 << 2
STATUS_FAIL = 1 << 3
STATUS_BUSY = 1 << 9
SIMULATION_LIMIT_S = 600

# Hook placed at the end of each behavioural SRAM core. The instance named by
# +fault= stores the bit given by +fault_bit= of word +fault_word= as
# +fault_value=, whatever is written, so both March backgrounds meet it.
# The store is patched inline, because Verilator 5.046 stops with an internal
# error on a function call there.
FAULT_HOOK = """
  // Planted stuck-at fault, added by scripts/bist_netlist.py
  reg fault_here = 1'b0;
  integer fault_word = 0;
  integer fault_bit = 0;
  integer fault_value = 0;
  reg [P_DATA_WIDTH-1:0] fault_mask = '0;
  string fault_macro;
  string fault_scope;

  initial begin
    if ($value$plusargs("fault=%s", fault_macro)) begin
      $sformat(fault_scope, "%m");
      fault_macro = {fault_macro, "."};
      for (int i = 0; i + fault_macro.len() <= fault_scope.len(); i++) begin
        if (fault_scope.substr(i, i + fault_macro.len() - 1) == fault_macro) begin
          fault_here = 1'b1;
        end
      end
      if (fault_here) begin
        void'($value$plusargs("fault_word=%d", fault_word));
        void'($value$plusargs("fault_bit=%d", fault_bit));
        void'($value$plusargs("fault_value=%d", fault_value));
        fault_mask[fault_bit] = 1'b1;
        $display("fault planted in %m: word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_value);
      end
    end
  end

endmodule
"""
STORE = re.compile(r"^(\s*)(memory|mem_arr)\[(\w+)\]\s*<=\s*(.+);\s*$", re.MULTILINE)


def fail(message):
    print(f"bist_netlist: FAIL, {message}", flush=True)
    sys.exit(1)


def say(message):
    print(f"bist_netlist: {message}", flush=True)


def plant_hook(name, text):
    """Pass every array store of a behavioural core through the stuck bit."""
    stores = {"RM_IHPSG13_1P_core_behavioral_bm_bist.v": 1, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": 2}
    if name not in stores:
        return text
    def stuck(match):
        indent, array, address, value = match.groups()
        return (f"{indent}{array}[{address}] <= (fault_here && {address} == fault_word) ? "
                f"((({value}) & ~fault_mask) | (fault_value[0] ? fault_mask : '0)) : ({value});")

    text, count = STORE.subn(stuck, text)
    if count != stores[name]:
        raise netlist_sim.SimError(f"{name} has {count} array stores, {stores[name]} expected, so the fault "
                                   "hook does not fit this kit model")
    end = text.rstrip().rfind("endmodule")
    if end < 0 or text.count("endmodule") != 1:
        raise netlist_sim.SimError(f"{name} does not hold exactly one module")
    return text[:end] + FAULT_HOOK


def run(binary, label, plusargs, out_dir, seed):
    output = netlist_sim.simulate(binary, plusargs, out_dir / f"{label}.log", SIMULATION_LIMIT_S, seed)
    match = re.search(r"bist_tb: RESULT id (\w+) status (\w+) bist_result (\w+) irq_cycles (\d+)", output)
    if "ERROR" in output or match is None:
        raise netlist_sim.SimError(f"the {label} run did not finish, see {out_dir / (label + '.log')}")
    planted = re.findall(r"fault planted in (\S+):", output)
    identifier, status, result = (int(match.group(index), 16) for index in (1, 2, 3))
    return identifier, status, result, int(match.group(4)), planted


def main():
    parser = argparse.ArgumentParser(description="March C- BIST of all seven macros on the gate-level netlist")
    parser.add_argument("--netlist", type=Path, default=netlist_sim.FINAL_NETLIST, help="netlist to simulate")
    parser.add_argument("--out", type=Path, default=netlist_sim.BUILD / "bist", help="work folder")
    parser.add_argument("--bench-root", type=Path, default=ROOT,
                        help="folder holding the chip testbench (tb/ofdr_tb.sv), such as a patched copy")
    parser.add_argument("--id", type=lambda text: int(text, 0), default=ID_VALUE, help="ID value that the chip reads")
    parser.add_argument("--macro", choices=sorted(MACROS), default="bank_ram2", help="macro that gets the fault")
    parser.add_argument("--word", type=int, default=613)
    parser.add_argument("--bit", type=int, default=17)
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skip-chip-bench", action="store_true", help="leave out the chip testbench's bist run")
    args = parser.parse_args()
    started = time.monotonic()
    args.out = args.out.absolute()
    if not args.netlist.exists():
        fail(f"{args.netlist} does not exist")
    if not 0 <= args.word < WORDS.get(args.macro, 1024) or not 0 <= args.bit < 32:
        fail(f"word {args.word} bit {args.bit} is outside {args.macro}")
    instance, fail_bit = MACROS[args.macro]

    # Build once; the fault is chosen at run time
    try:
        binary = netlist_sim.build(args.netlist, [ROOT / "tb/netlist/bist_tb.sv"], args.out, top="bist_tb",
                                   sram_patch=plant_hook)
        runs = [("clean", [], RESULT_DONE, 0),
                (f"fault_{args.macro}", [f"+fault={instance}", f"+fault_word={args.word}", f"+fault_bit={args.bit}",
                                         f"+fault_value={args.value}"], RESULT_DONE | 1 << fail_bit, 1)]
        failures = []
        for label, plusargs, expected, faults in runs:
            say(f"{label} run" + (f": {instance} word {args.word} bit {args.bit} stuck at {args.value}"
                                  if faults else ": no fault"))
            identifier, status, result, cycles, planted = run(binary, label, plusargs, args.out, args.seed)
            done = bool(status & STATUS_DONE)
            failed = bool(status & STATUS_FAIL)
            say(f"{label}: ID 0x{identifier:08x}, STATUS 0x{status:08x} (bist_done {int(done)}, bist_fail "
                f"{int(failed)}), BIST_RESULT 0x{result:03x}, irq {cycles} cycles after the start frame")
            if identifier != args.id:
                failures.append(f"{label}: ID reads 0x{identifier:08x}, not 0x{args.id:08x}")
            if len(planted) != faults:
                failures.append(f"{label}: fault planted in {len(planted)} macros ({', '.join(planted) or 'none'}), "
                                f"{faults} expected")
            if not done or status & STATUS_BUSY:
                failures.append(f"{label}: BIST did not finish (STATUS 0x{status:08x})")
            if failed != bool(faults):
                failures.append(f"{label}: bist_fail is {int(failed)}, {int(bool(faults))} expected")
            if result != expected:
                failures.append(f"{label}: BIST_RESULT 0x{result:03x}, 0x{expected:03x} expected")

        # Run the chip testbench's bist run, unchanged, on the netlist
        if not args.skip_chip_bench:
            say("chip testbench, run bist")
            binary = netlist_sim.build(args.netlist, [args.bench_root / "tb/ofdr_tb.sv"], args.out / "chip_tb", top="ofdr_tb",
                                       sram_patch=plant_hook)
            output = netlist_sim.simulate(binary, ["+test=bist"], args.out / "chip_tb/bist.log", SIMULATION_LIMIT_S,
                                          args.seed)
            for line in output.splitlines():
                if re.match(r"(edge \d+: (irq|bist|soft)|run bist:|ERROR|BENCH)", line):
                    say(f"chip testbench: {line}")
            if "BENCH PASS" not in output:
                failures.append(f"the chip testbench's bist run fails, see {args.out / 'chip_tb/bist.log'}")
    except netlist_sim.SimError as error:
        fail(str(error))
    if failures:
        fail("; ".join(failures))
    bench = "" if args.skip_chip_bench else ", the chip testbench's bist run passes"
    say(f"PASS, clean BIST_RESULT 0x{RESULT_DONE:03x}, a stuck bit in {args.macro} gives exactly bit {fail_bit}{bench}, "
        f"in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
