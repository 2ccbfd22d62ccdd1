# Penola-DSC speed grade B146, scan shift mode

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# The tester holds scan_en and test_mode high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] penola_dsc_b146.common.sdc]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every port gets 16 ns from the tester. The pclk side (APB, presetn and chain 15) is timed
# against pclk, the rest against clk. test_mode bypasses reset_sync here, so both resets are
# ordinary inputs of their own clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# clk side
set core_inputs [get_ports [concat {sample_* spectrum_* epoch rst_n scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {frame_* rotated_*} $core_scan_out]]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# pclk side
set apb_inputs [get_ports {apb_addr* apb_sel apb_enable apb_write apb_wdata* presetn scan_in[15]}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr scan_out[15]}]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs
