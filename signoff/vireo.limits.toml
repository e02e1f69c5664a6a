kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_half"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "head_clk"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "laser_clk"
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "vec_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "vec_data*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
load_ff = 10000

[[timing.port]]
name = "vec_valid"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
load_ff = 10000

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 18.0]
load_ff = 10000

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 20.0]
load_ff = 10000

[[timing.port]]
name = "head_data*"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "head_frame"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "laser_fire"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "laser_delay*"
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "*"
load_ff = 10000

[[goal]]
figure = "bench_segment_cycles"
max = 10

[[goal]]
figure = "bench_point_cycles"
max = 32

[[goal]]
figure = "bench_pulse_interval_cycles"
max = 12

[[goal]]
figure = "bench_min_pulse_interval_cycles"
min = 12

[[goal]]
figure = "bench_max_pulse_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_pulse_latency_spread_cycles"
max = 0

# OUTLINE AT RTL FREEZE
# Cells and SRAMs of the frozen design (1.919 mm2, routed) at 53% of the core
# less the 0.090 mm2 keep-out give a 1926 um core, and with the pad ring a die
# of about 2690 um on a side (7.24 mm2).
[[goal]]
figure = "die_area_um2"
min = 7000000
max = 7300000
