# Stage 5.2: detailed route, repairs on extracted wires, and fill

source flow/lib/common.tcl

# The tree is built: clocks are propagated and port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage 5_1_grt

detailed_route -output_drc $reports/5_2_route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1

# Nets that the router's own cure left get diodes and are routed again.
set antenna_nets [check_antennas]
if {$antenna_nets > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    global_connect
    detailed_placement
    detailed_route -output_drc $reports/5_2_route.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
}

# Repairs on extracted wires, each corner's as sign-off extracts them: setup and slew on the slow
# corner's wires, then hold on the fast corner's. Hold buffers can slow a setup path, so setup is
# repaired once more, and its slack over the target is given back for area.
# scan_en leaves case analysis for these repairs, because the limits of a net held constant are not
# checked, so a long scan_en branch that extraction put over the slew limit was never repaired
# (run r06). test_mode stays held for setup. Lifted, it opens the reset's test bypass from rst_n,
# which the repair would then time at the functional clock and buffer for nothing.
set_max_transition $routed_max_transition [current_design]
set scan_enable [get_ports scan_en]
set test_mode [get_ports test_mode]
unset_case_analysis $scan_enable
repair_setup_on_extracted_wires [corner_extraction slow]
unset_case_analysis $test_mode
repair_hold_on_extracted_wires [corner_extraction fast] -hold_margin $routed_hold_margin
set_case_analysis 0 $test_mode
repair_setup_on_extracted_wires [corner_extraction slow] {*}$routed_recovery
set_case_analysis 0 $scan_enable
run_variant_steps routed

# Fill without decap, which breaks Metal1 spacing beside some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_2_route.antenna.rpt

save_stage 5_2_route
