# Hintonia-CHN sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 210000                     # ceiling: twice the planned 105,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # TopMetal2 belongs to the chip grid

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.843                  # 127.5 MHz
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.235]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.235]

# Port budgets by interface

[[timing.port]]
name = ["adc_*"]                   # formatter, west edge
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["dl_*"]                    # downlink stream, east edge
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_*"]                   # register port on cfg_clk, south edge
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]                       # scan ports, and every port in shift
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Outline and throughput

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: die 3,757.92 x 1,243.62 um, 4.673 mm2
min = 4670000
max = 4677000

[[goal]]
figure = "bench_window_samples"    # FIGURE window_samples, workload run
min = 12288

[[goal]]
figure = "bench_duty_pct"          # FIGURE duty_pct
min = 60

[[goal]]
figure = "bench_windows"           # FIGURE windows, back-to-back windows run
min = 2

[[goal]]
figure = "bench_lost_samples"      # FIGURE lost_samples, with dl_ready high
max = 0
