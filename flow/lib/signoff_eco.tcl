# Stage 5.3: hold repair on sign-off's own parasitics of each corner
#
# The flow's extraction misreads the resistance of a few nets (on release 1.2's layout of revision A,
# one net at 4.7 times sign-off's), so its routed hold repair can leave an endpoint under its margin
# that sign-off then reads lower. This round reads the parasitics that sign-off extracted from the
# routed layout, corner by corner, and repairs hold wherever an endpoint is under the routed hold
# margin at either corner, and only there. Where none is, the routed database passes through
# unchanged. ECO_PARASITICS names the folder of sign-off's parasitics (CORNER.spef).

source flow/lib/common.tcl
source $::env(PNR_ECO_COMMANDS)

# The tree is built: clocks are propagated and port budgets count from its mean arrival.
set ::clock_tree_built 1
load_stage 5_2_route

set ::eco_out [open $reports/5_3_eco.rpt.part w]
# The test ports leave case analysis as for the routed hold repair, so that shift paths are timed.
set ::eco_test_ports [get_ports {scan_en test_mode}]

proc eco_note {line} {
    puts $::eco_out $line
    puts $line
}

# Endpoints under the margin at either corner, with their slack in ns
proc hold_endpoints_under {margin} {
    set found {}
    unset_case_analysis $::eco_test_ports
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                -group_path_count 100000 -endpoint_path_count 1] {
            lappend found [list $corner [get_full_name [$path endpoint]] [expr {[$path slack] * 1e9}]]
        }
    }
    set_case_analysis 0 $::eco_test_ports
    return $found
}

proc eco_figures {label} {
    unset_case_analysis $::eco_test_ports
    eco_note [format "%s: setup slow %.4f ns, hold slow %.4f ns, hold fast %.4f ns (test ports free)" $label \
        [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
        [sta::worst_slack -corner fast -min]]
    set_case_analysis 0 $::eco_test_ports
}

proc signoff_eco_round {} {
    global reports results routed_hold_margin fill_cells
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
        set file $::env(ECO_PARASITICS)/$name.spef
        if {![file readable $file]} {
            error "signoff_eco: sign-off's parasitics $file are missing"
        }
        read_spef -corner $corner $file
    }
    eco_note "Stage 5_3_eco: hold on sign-off's parasitics ($::env(ECO_PARASITICS)), margin $routed_hold_margin ns"
    eco_figures "before"
    set under [hold_endpoints_under $routed_hold_margin]
    eco_note "endpoints under the margin before: [llength $under]"
    foreach item [lsort -real -index 2 $under] {
        eco_note [format "  %s %s %.4f ns" {*}$item]
    }
    if {[llength $under] == 0} {
        eco_note "no repair: the routed database passes through unchanged"
        return
    }

    # Repair, then route the changed nets again, with the route stage's router settings. Only the
    # endpoints under the margin are padded: the others keep what the routed repair gave them.
    remove_fillers
    set instances_before [llength [get_cells *]]
    global_route -start_incremental
    unset_case_analysis $::eco_test_ports
    repair_hold_under_margin $routed_hold_margin
    set_case_analysis 0 $::eco_test_ports
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/5_3_eco.drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal1 -verbose 1
    eco_note "instances added by the repair: [expr {[llength [get_cells *]] - $instances_before}]"
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    check_antennas -report_file $reports/5_3_eco.antenna.rpt

    # The new and changed nets have no sign-off parasitics: the figures after the round are on the
    # flow's own extraction of each corner, and sign-off's run on the final layout gives its own.
    foreach corner {fast slow} {
        extract_for_timer [corner_rules_file $corner] -lef_res
        write_spef $results/5_3_eco.$corner.spef
    }
    read_spef -corner fast $results/5_3_eco.fast.spef
    eco_figures "after, on the flow's extraction of each corner"
}

signoff_eco_round
close $::eco_out
file rename -force $reports/5_3_eco.rpt.part $reports/5_3_eco.rpt
save_stage 5_3_eco
