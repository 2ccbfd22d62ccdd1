# Stage 3: placement, scan chains and electrical repair

source flow/lib/common.tcl
load_stage 2_floorplan

run_variant_steps placing

# A first placement gives the registers' places for the chains.
global_placement -density $place_density -skip_io
source flow/lib/scan_stitch.tcl

# A buffer at every port, so that the chip's wire meets one known cell
buffer_ports

# Timing-driven placement of the stitched netlist
estimate_parasitics -placement
global_placement -timing_driven -density $place_density -skip_initial_place
run_variant_steps placed

# Electrical repair
estimate_parasitics -placement
repair_design_all_nets
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/lib/report.tcl
report_stage 3_place
save_stage 3_place
