#!/usr/bin/env python3
"""Four-state reset check

Usage: python3 scripts/four_state.py [--netlist FILE] [--rtl-list FILE] [--out DIR]
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Reset and run lengths, in adc_clk cycles
RESET_CYCLES = 16
RUN_CYCLES = 400

# Outputs must be 0 or 1 from this cycle after rst_n rises. The two-flop
# synchronizer holds the adc_clk reset for two more edges, and a registered
# output takes one edge after that.
SYNC_DEPTH = 2
KNOWN_BY = SYNC_DEPTH + 1

TIME_LIMIT_S = 600

OUTPUTS = ["out_valid", "out_frame", "out_clk", "irq", "spi_miso"]

SRAM_MODELS = [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]

TESTBENCH = """\
// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  logic        adc_clk = 1'b0;
  logic [11:0] adc_a_data;
  logic [11:0] adc_b_data;
  logic [9:0]  adc_aux_data;
  logic        spi_sck;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        rst_n;
  logic        sweep_sync;
  logic        scan_en;
  logic        test_mode;
  wire         spi_miso;
  wire  [15:0] out_data;
  wire         out_clk;
  wire         out_valid;
  wire         out_frame;
  wire         irq;

  ofdr_chip dut (
    .adc_clk      (adc_clk),
    .adc_a_data   (adc_a_data),
    .adc_b_data   (adc_b_data),
    .adc_aux_data (adc_aux_data),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .out_data     (out_data),
    .out_clk      (out_clk),
    .out_valid    (out_valid),
    .out_frame    (out_frame),
    .rst_n        (rst_n),
    .sweep_sync   (sweep_sync),
    .irq          (irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  localparam int COUNT = 5;

  wire [COUNT-1:0] watched = {spi_miso, irq, out_clk, out_frame, out_valid};
  int cycle = -1;
  int first_known [COUNT];
  int first_unknown [COUNT];

  always #5 adc_clk = ~adc_clk;

  // Count edges from the release of rst_n
  always @(posedge adc_clk) begin
    if (cycle >= 0) begin
      cycle <= cycle + 1;
    end
  end

  // Watch every change after the release
  always @(watched or cycle) begin
    if (cycle >= 0) begin
      for (int i = 0; i < COUNT; i++) begin
        if (watched[i] === 1'b0 || watched[i] === 1'b1) begin
          if (first_known[i] < 0) begin
            first_known[i] = cycle;
          end
        end else if (first_known[i] >= 0 && first_unknown[i] < 0) begin
          first_unknown[i] = cycle;
        end
      end
    end
  end

  initial begin
    for (int i = 0; i < COUNT; i++) begin
      first_known[i] = -1;
      first_unknown[i] = -1;
    end

    // Drive the pins from an unknown start
    // Every input is X until 2 ns, so that each asynchronous reset sees a
    // falling edge. A reset held low from time zero has no edge to trigger
    // the flip-flop models and leaves them X.
    #2;
    adc_a_data = 12'h800;
    adc_b_data = 12'h800;
    adc_aux_data = 10'h200;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    sweep_sync = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    #(@RESET@ * 10) rst_n = 1'b1;
    $display("four_state: reset released at %0t ps", $time);
    cycle = 0;

    repeat (@RUN@) @(posedge adc_clk);
    #1;
    for (int i = 0; i < COUNT; i++) begin
      $display("four_state: RESULT %0d %0d %0d %b", i, first_known[i], first_unknown[i], watched[i]);
    end
    $display("four_state: DONE");
    $finish;
  end

endmodule
"""


def run(command, log):
    print("four_state: " + " ".join(str(part) for part in command), flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=TIME_LIMIT_S)
    except FileNotFoundError:
        fail(f"{command[0]} is not on the path")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {TIME_LIMIT_S} s")
    log.write_text(result.stdout + result.stderr)
    return result


def fail(message):
    print(f"four_state: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of ofdr_chip in Icarus Verilog")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist to simulate instead of the RTL")
    parser.add_argument("--rtl-list", type=Path, default=ROOT / "rtl/files.f", help="RTL file list")
    parser.add_argument("--out", type=Path, default=ROOT / "build/four_state", help="work folder")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that the list's paths count from, such as a patched copy")
    args = parser.parse_args()

    # Collect the sources
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2/libs.ref"
    models = [libs / "sg13g2_stdcell/verilog/sg13g2_udp.v", libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    models += [libs / "sg13g2_sram/verilog" / name for name in SRAM_MODELS]
    models.append(ROOT / "tb/sim_cells.sv")
    if args.netlist:
        design = [args.netlist.resolve()]
    else:
        design = []
        for line in args.rtl_list.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith(("//", "#")):
                path = Path(line)
                design.append(path if path.is_absolute() else args.root.resolve() / path)
    missing = [str(path) for path in models + design if not path.exists()]
    if missing:
        fail("missing source " + ", ".join(missing))

    # Write the testbench
    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "four_state_tb.sv"
    bench.write_text(TESTBENCH.replace("@RESET@", str(RESET_CYCLES)).replace("@RUN@", str(RUN_CYCLES)))
    print(f"four_state: {'netlist ' + str(args.netlist) if args.netlist else 'RTL from ' + str(args.rtl_list)}", flush=True)

    # Build
    image = args.out / "four_state.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", image, bench, *design, *models]
    result = run(command, args.out / "build.log")
    if result.returncode != 0:
        print("\n".join(line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower())[:4000])
        fail(f"iverilog stopped with exit code {result.returncode}, see {args.out / 'build.log'}")

    # Simulate
    result = run(["vvp", "-n", image], args.out / "sim.log")
    if result.returncode != 0 or "four_state: DONE" not in result.stdout:
        fail(f"vvp stopped with exit code {result.returncode}, see {args.out / 'sim.log'}")

    # Judge each output
    results = {}
    for line in result.stdout.splitlines():
        match = re.match(r"four_state: RESULT (\d+) (-?\d+) (-?\d+) (\S+)$", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), match.group(4))
    if sorted(results) != list(range(len(OUTPUTS))):
        fail("the simulation did not report every output")

    failures = []
    print(f"four_state: {'output':10} {'known from':>10} {'X/Z after':>10} {'final':>6}  (cycles after rst_n rises, limit {KNOWN_BY})")
    for index, name in enumerate(OUTPUTS):
        known, unknown, final = results[index]
        late = known < 0 or known > KNOWN_BY
        lost = unknown >= 0
        verdict = "FAIL" if late or lost else "ok"
        print(f"four_state: {name:10} {known if known >= 0 else 'never':>10} {unknown if lost else 'never':>10} {final:>6}  {verdict}")
        if late:
            failures.append(f"{name} is not 0/1 by cycle {KNOWN_BY}")
        if lost:
            failures.append(f"{name} goes X/Z at cycle {unknown}")

    if failures:
        fail("; ".join(failures))
    print(f"four_state: PASS, every control output is 0/1 from cycle {KNOWN_BY} to cycle {RUN_CYCLES}")


if __name__ == "__main__":
    main()
