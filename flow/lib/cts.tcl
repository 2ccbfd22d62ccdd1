# Stage 4: clock trees and timing repair

source flow/lib/common.tcl
load_stage 3_place

estimate_parasitics -placement
source flow/$design_name/clock.tcl

# Port budgets now count from the mean arrival of the tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
run_variant_steps clocked

estimate_parasitics -placement
repair_design_all_nets
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/lib/report.tcl
report_stage 4_cts
report_clock_skew > $reports/4_cts.skew.rpt
save_stage 4_cts
