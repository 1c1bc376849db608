# Chirp-rate tracker and resampler chip, layout revision 2: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop: 2% per rail at 1.25 times full-load power is 1.6% at the full-load workload
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5
[routing]
top_layer = "Metal5"

# Filled chip
[decks]
density = true

# Crossings and asynchronous inputs settle within one adc_clk period
[timing]
max_delay_ns = 10.0

# Clocks
[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# ADC buses against adc_clk at its pad
[[timing.port]]
name = ["adc_a_data*", "adc_b_data*", "adc_aux_data*"]
modes = ["func", "bist"]
input_ns = [1.5, 4.5]
against = "pin"

# Output bus against the forwarded clock
[[timing.port]]
name = ["out_data*", "out_valid", "out_frame"]
modes = ["func", "bist"]
output_ns = [-1.0, 5.0]
against = "pin"

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_pct = [0.0, 45.0]

# Sweep sync and interrupt, through synchronizers
[[timing.port]]
name = ["sweep_sync"]
modes = ["func", "bist"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["irq"]
modes = ["func", "bist"]
output_pct = [0.0, 50.0]

# Scan shift at the tester
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Board drivers and 10 pF loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Throughput: one resampled pair every two cycles
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 499.0

# Latency from ADC pin to interpolator output
[[goal]]
figure = "bench_max_latency_cycles"
max = 128.0

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0.0

# Outline fixed at RTL freeze: core 1,503.84 x 2,105.46 um at 53% starting utilization, die 2,240 x 2,840 um
[[goal]]
figure = "core_area_um2"
max = 3166275.0

[[goal]]
figure = "die_area_um2"
max = 6361600.0
