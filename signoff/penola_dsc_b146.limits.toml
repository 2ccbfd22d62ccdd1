# Penola-DSC speed grade B146: revision B at 146.29 MHz for 256 MSps samplers. IHP SG13G2, one level.
kind = "block"
kit = "ihp-sg13g2"

# Revision B's 110,000 cells and up to 5% for the grade; a ceiling at twice that, since synthesis
# settings alone move the count by half
cells = 230000

[timing]
max_slew_ns = 1.0
# crossings and asynchronous inputs bounded to one core period
max_delay_ns = 6.8359375

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.8359375
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Functional port budgets, against the mean clock arrival, in ns as for revision B
[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["spectrum_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["epoch"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["frame_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["rotated_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

# Scan shift at 25 MHz, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port, clocks and resets included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# Throughput: a frame per 256 cycles on each lane
[[goal]]
figure = "bench_frame_cycles"
max = 256

# Spectrum in to out: at most 8 cycles, equal across lanes
[[goal]]
figure = "bench_max_spectrum_latency_cycles"
max = 8

[[goal]]
figure = "bench_max_lane_latency_spread_cycles"
max = 0

# Outline fixed at RTL freeze: die 5,254.08 x 1,186.92 um, core 5,233.9 x 1,164.2 um at 60% utilization.
# Revision B keeps it.
[[goal]]
figure = "die_area_um2"
min = 6236000
max = 6236300
