# Chirp-rate tracker and resampler, layout revision 2: sign-off configuration
include = "signoff/ofdr_chip_rev2.limits.toml"
design = "build/rev2/design.json"
patience = 4

# Flow work folder, rev2 variant: release 1.3's final database after the
# metal-only change; the netlist is the patched copy's synthesis
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/ihp-sg13g2/ofdr_chip/rev2/1_2_yosys.v"
odb = "$flow/results/ihp-sg13g2/ofdr_chip/rev2/6_final.odb"
gds = "$flow/finished_rev2/ofdr_chip.gds"

# Release 1.3's final database, which the change keeps but for metal
# The spare flip-flops join the clock tree on a leaf of the STATUS
# flip-flops' clock and on one of the framer's, so they are the only change
# that clock_tree may show.
[frozen]
start = "$flow/results/ihp-sg13g2/ofdr_chip/eco/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_c*_dff"]
reason = "the change clocks three spare flip-flops (active_last, STATUS[6], IRQ_MASK[6]) from a leaf of the STATUS flip-flops' clock and two (the framer's copies of the channel B enables) from a leaf of the framer's clock; they were placed with release 1.3 and tied off, so they join the tree without a cell being added or moved"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flip-flops and chain wiring are added after synthesis; functional mode holds scan_en and test_mode low"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["sweep_sync"]
reason = "sweep start pulse from the host, through a two-flop synchronizer"

# Chip reset, released through a two-flop synchronizer on each clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clk_rst.u_adc_reset_sync*", "u_core.u_clk_rst.u_spi_reset_sync*"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released on each clock through its own reset synchronizer"

# SPI frame registers on the raw reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the frame registers load only while spi_cs_n is low, and the interface requires spi_cs_n high from rst_n falling until one SPI period after it rises, so the release never meets a loading edge"

# SPI request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.req_toggle", "u_core.u_reg_file.ack_toggle"]
reason = "each frame's request and its acknowledge are single toggles, each through a two-flop synchronizer"

# Request fields and read data held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_rnw", "u_core.u_spi_slave.req_wdata"]
reason = "held from the request toggle until the next frame, and read in adc_clk only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.ack_rdata"]
to = ["u_core.u_spi_slave.read_shift"]
reason = "held from the acknowledge toggle until the next request, and loaded in spi_sck only on the synchronized toggle"

# Bench runs beyond the twelve of design.json
# These count for coverage and mutants but not at a release, so the bars must hold without them.
[[extra_bench]]
top = "ofdr_tb"
files = ["build/rev2/tb/ofdr_tb.sv"]
plusargs = ["+test=bist_reset"]


# Output pads into the board
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_valid/pad", "u_pad_out_frame/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the 16 mA output pads drive the 10 pF board load of the requirements, above their Liberty max_capacitance and inside their delay tables"

# CORDIC stage arrays, widened by synthesis
[[retimed]]
registers = ["u_core.u_afe_cordic.x*", "u_core.u_afe_cordic.y*", "u_core.u_afe_cordic.angle*"]
reason = "Yosys's memory passes widen the x, y and angle arrays, whose stages are all written at constant indices, into words of four and eight stages (x[0] holds stages 0 to 3, x[1] stages 4 to 7, angle[0] all seven), so a flip-flop's name gives the wrong stage and must not pair it with the RTL"

# Registers without reset that synthesis tied to their constant data
[[retimed]]
registers = ["u_core.u_lsq_estimator.freq_operand[0]", "u_core.u_lsq_estimator.rate_operand[0]", "u_core.u_lsq_estimator.u_freq_product.sum[0]",
             "u_core.u_lsq_estimator.u_freq_product.sum[1]", "u_core.u_lsq_estimator.u_freq_product.sum[2]", "u_core.u_lsq_estimator.u_rate_product.sum[41]",
             "u_core.u_lsq_estimator.u_rate_product.sum[42]", "u_core.u_lsq_estimator.u_rate_product.sum[43]", "u_core.u_lsq_estimator.u_rate_product.sum[44]",
             "u_core.u_lsq_estimator.u_rate_product.sum[45]", "u_core.u_lsq_estimator.u_rate_product.sum[46]", "u_core.u_lsq_estimator.u_rate_product.sum[47]",
             "u_core.u_lsq_estimator.u_rate_product.sum[48]", "u_core.u_lsq_estimator.u_rate_product.sum[49]", "u_core.u_afe_hilbert.total[0]",
             "u_core.u_resample_gen.base_1[15]", "u_core.u_resample_gen.sum_3[0]", "u_core.u_resample_gen.sum_3[1]",
             "u_core.u_resample_gen.sum_3[2]", "u_core.u_resample_gen.sum_3[3]", "u_core.u_resample_gen.sum_3[4]",
             "u_core.u_resample_gen.sum_3[5]", "u_core.u_resample_gen.sum_3[6]", "u_core.u_sweep_corrector.sum_2[0]",
             "u_core.u_sweep_corrector.sum_2[1]", "u_core.u_sweep_corrector.sum_2[2]", "u_core.u_sweep_corrector.sum_2[3]",
             "u_core.u_sweep_corrector.sum_2[4]", "u_core.u_sweep_corrector.sum_2[5]", "u_core.u_sweep_corrector.sum_2[37]",
             "u_core.u_interp_*.g_step[1].part_low[6]", "u_core.u_interp_*.g_step[1].part_low[7]", "u_core.u_interp_*.g_step[1].part_low[8]",
             "u_core.u_interp_*.g_step[1].part_low[9]", "u_core.u_interp_*.g_step[1].part_low[10]"]
reason = "these registers have no reset and load a constant, or bits that only such constants leave unread, so synthesis ties them off and takes their power-up value as that constant; the RTL holds its power-up value until the first load"
