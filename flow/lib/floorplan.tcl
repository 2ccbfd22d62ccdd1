# Stage 2: floorplan, scan flops and power grid

source flow/lib/common.tcl
read_views
read_verilog $results/1_synth.v
link_design $design_name
read_timing

source flow/$design_name/floorplan.tcl
set_layers

# One tie cell for each load
# Synthesis shares one tie-high cell among all registers without a reset, and repair would
# otherwise buffer that constant net along the whole strip.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout $library/$cell/$port
}

# Scan flops go in before the grid is built.
source flow/lib/scan_swap.tcl

source flow/$design_name/pdn.tcl

report_design_area
save_stage 2_floorplan
