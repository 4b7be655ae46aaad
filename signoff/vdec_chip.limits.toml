kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the first plan of 32,000 placed cells; trial synthesis gave about 50,000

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
ir_drop_pct = 1.6              # 24 mV (2% of 1.2 V) at 1.25 times the virus power

[power]
workload = "test=virus"        # IR drop is signed off on the power virus

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                 # filled chip

# CLOCKS
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["video_clk", "vout_clk"]
modes = ["func", "bist"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# PORTS
# The shared MISO line is held inside the 10 pF range of the kit's tri-state pad tables, with the pad's own 0.25 pF.
[[timing.port]]
name = "spi_miso"
load_ff = 9500

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
against = "pin"

[[timing.port]]
name = "vout_data*"
modes = ["func", "bist"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
against = "pin"

# GOALS
[[goal]]
figure = "bench_lines_per_ms"  # FIGURE lines_per_ms of the sustained 720p60 workload
min = 44.9

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 3,210.00 x 1,810.62 um, core height from 53% utilization
max = 5812100
