# Stage 6: the final database, and routed timing on extracted wires

source flow/lib/common.tcl

# The tree is built: clocks are propagated and port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage 5_3_eco

# Saved ahead of extraction, which drops the router's patches
write_verilog $results/6_final.v
save_stage 6_final

# Nominal parasitics for the own checks, then each corner's, which the timer keeps
extract_for_timer $extraction_rules -lef_res
write_spef $results/6_final.spef
foreach corner {fast slow} {
    extract_for_timer [corner_rules_file $corner] -lef_res
    write_spef $results/6_final.$corner.spef
}
read_spef -corner fast $results/6_final.fast.spef

# Worst slacks of both kinds at both corners, beside sign-off's
set out [open $reports/6_final.corners.rpt w]
foreach corner {slow fast} {
    puts $out [format "%s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $out
source flow/lib/report.tcl
report_stage 6_final
