# Stage 5.1: global route, repairs on its wires and antennas

source flow/lib/common.tcl

# The tree is built: clocks are propagated and port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage 4_cts

# Capacity
# Metal2 and Metal3 carry most pin access, so they keep more room back.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# The stage fails on overflow, so detailed routing never starts from a congested route.
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/$design_name/eco.tcl
run_variant_steps global_routed

estimate_parasitics -global_routing
source flow/lib/report.tcl
report_stage 5_1_grt
save_stage 5_1_grt
