# Penola-DSC speed grade B146, functional mode (clk at 146.29 MHz)

# Clocks
create_clock -name clk -period 6.8359375 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] penola_dsc_b146.common.sdc]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Samples in
set_input_delay {*}$core -max 3.1 [get_ports sample_*]
set_input_delay {*}$core -min 0.0 [get_ports sample_*]

# Spectra in
set_input_delay {*}$core -max 3.5 [get_ports spectrum_*]
set_input_delay {*}$core -min 0.0 [get_ports spectrum_*]

# Epoch strobe
set_input_delay {*}$core -max 4.3 [get_ports epoch]
set_input_delay {*}$core -min 0.0 [get_ports epoch]

# Frames out
set_output_delay {*}$core -max 3.1 [get_ports frame_*]
set_output_delay {*}$core -min 0.0 [get_ports frame_*]

# Rotated spectra out
set_output_delay {*}$core -max 3.9 [get_ports rotated_*]
set_output_delay {*}$core -min 0.0 [get_ports rotated_*]

# APB
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata*}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr}]
set_input_delay {*}$apb -max 10.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 10.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# They carry no data in this mode and get half a period, so that their paths stay timed. Chain 15
# holds the pclk registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3.4 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 3.4 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# Resets
# rst_n and presetn assert asynchronously and are released through reset_sync, so their paths
# are bounded to one core period from the pin, without hold.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports presetn]
set_max_delay 6.8359375 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Delay-buffer read data
set delay_buffers [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set delay_buffer_clocks [get_pins -of_objects $delay_buffers -filter "direction == input && name == A_CLK"]

# The delay buffer reads the 512x64 macro in cycle 0 of its fixed four-cycle schedule and captures
# the data in cycle 2, which an assertion in the delay_buffer wrapper proves. Every path out of the
# macro is this read data, so setup gets two cycles and hold stays at the launch edge.
set_multicycle_path -setup 2 -from $delay_buffer_clocks
set_multicycle_path -hold 1 -from $delay_buffer_clocks
