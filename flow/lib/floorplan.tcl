# Stage 2: floorplan, scan flops and power grid

source flow/lib/common.tcl
read_views
read_verilog $results/1_synth.v
link_design $design_name
read_timing

source flow/$design_name/floorplan.tcl
set_layers

# Scan flops go in before the grid is built.
source flow/lib/scan_swap.tcl

source flow/$design_name/pdn.tcl

report_design_area
save_stage 2_floorplan
