# Penola-DSC speed grade B146, settings shared by every mode

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Design rules
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing either passes a two-stage sync_cell or is data held
# stable by the four-phase register handshake while its request crosses, so we bound each path to
# one core period and leave out the hold check, which has no meaning between unrelated edges.
set_max_delay 6.8359375 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.8359375 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
