# Stage 6: the final database, and routed timing on extracted wires

source flow/lib/common.tcl

# The tree is built: clocks are propagated and port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage 5_2_route

# Saved ahead of extraction, which drops the router's patches
write_verilog $results/6_final.v
save_stage 6_final

extract_for_timer $extraction_rules
write_spef $results/6_final.spef
source flow/lib/report.tcl
report_stage 6_final
