# Stage reports: slack, the worst paths by class, design rules and utilization

# Class of a path, from its ends
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[get_property $start is_port]} { return "input port" }
    if {[get_property $end is_port]} { return "output port" }
    set start_cell [get_property [get_property $start instance] ref_name]
    set end_cell [get_property [get_property $end instance] ref_name]
    if {[string match RM_IHPSG13_* $start_cell]} { return "SRAM read" }
    if {[string match RM_IHPSG13_* $end_cell]} { return "SRAM input" }
    if {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} { return "clock crossing" }
    if {[get_property $end lib_pin_name] eq "RESET_B"} { return "reset recovery" }
    if {[string match *slgcp* $end_cell]} { return "clock gate enable" }
    return "register to register"
}

proc report_stage {stage} {
    global reports
    set file $reports/$stage.timing.rpt
    set out [open $file w]
    puts $out "Stage $stage"
    puts $out [format "worst setup slack (slow corner) %.3f ns" [sta::worst_slack -corner slow -max]]
    puts $out [format "total negative setup slack %.3f ns" [sta::total_negative_slack -corner slow -max]]
    puts $out [format "worst hold slack (fast corner) %.3f ns" [sta::worst_slack -corner fast -min]]

    # Worst 20 setup paths, grouped by class
    set ranked {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -corner slow] {
        lappend ranked [list [get_property $path slack] $path]
    }
    set paths [lmap item [lrange [lsort -real -index 0 $ranked] 0 19] {lindex $item 1}]
    set by_class [dict create]
    foreach path $paths {
        dict lappend by_class [path_class $path] $path
    }
    puts $out "\nWorst [llength $paths] setup paths by class"
    dict for {class members} $by_class {
        puts $out [format "\n%s (%d)" $class [llength $members]]
        foreach path $members {
            puts $out [format "  %8.3f  %s -> %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }

    # Utilization: cells (no fill or decap) and macros over the core
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
        set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
    puts $out [format "\nstandard cells %d, %.0f um2; macros %.0f um2; core %.0f um2" $cells $cell_area $macro_area $core_area]
    puts $out [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $out

    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
    report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/$stage.paths.rpt
    puts [exec cat $file]
}
