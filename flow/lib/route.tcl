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

# Repairs on extracted wires. Hold into the SRAMs' address and data pins is what extraction
# shows short of the estimate.
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -design_args {-case_ports} -hold_margin 0.03

# Fill without decap, which breaks Metal1 spacing beside some cells
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $reports/5_2_route.antenna.rpt

save_stage 5_2_route
