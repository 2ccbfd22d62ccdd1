# Timing of a saved database and its parasitics under other constraints, the failing endpoints by unit
# Inputs in RETIME_DB, RETIME_SPEF, RETIME_SDC and RETIME_REPORT; make retime runs it.

source flow/lib/common.tcl

set ::clock_tree_built 1
read_views
read_db $::env(RETIME_DB)
set sdc_file $::env(RETIME_SDC)
read_timing
read_spef $::env(RETIME_SPEF)

# Unit and register of an endpoint, with lane and bit indices taken out
proc endpoint_names {pin} {
    if {[get_property $pin is_port]} {
        set port [regsub {\[[0-9]+\]$} [get_full_name $pin] {}]
        return [list "port" $port]
    }
    set name [regsub {(\[[0-9]+\])?\$.*$} [get_full_name [get_property $pin instance]] {}]
    set parts [split [regsub {^lane\[[0-9]+\]\.lane_unit} $name lane] .]
    return [list [join [lrange $parts 0 end-1] .] [join $parts .]]
}

proc worst_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set out [open $::env(RETIME_REPORT) w]
puts $out "Database $::env(RETIME_DB)"
puts $out "Parasitics $::env(RETIME_SPEF)"
puts $out "Constraints $::env(RETIME_SDC)"
puts $out [format "worst setup slack (slow corner) %.3f ns" [sta::worst_slack -corner slow -max]]
puts $out [format "total negative setup slack %.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $out [format "worst hold slack (fast corner) %.3f ns" [sta::worst_slack -corner fast -min]]

# Failing setup endpoints by unit and by register
set failing [find_timing_paths -path_delay max -corner slow -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
set by_unit [dict create]
set by_register [dict create]
foreach path $failing {
    lassign [endpoint_names [get_property $path endpoint]] unit register
    dict lappend by_unit $unit $path
    dict lappend by_register $register $path
}
puts $out "\nFailing setup endpoints: [llength $failing]"
foreach {title groups} [list unit $by_unit register $by_register] {
    puts $out [format "\n%-40s %9s %10s  %s" $title endpoints "worst ns" "worst endpoint"]
    set rows {}
    dict for {group paths} $groups {
        set worst [worst_of $paths]
        foreach path $paths {
            if {[get_property $path slack] == $worst} { set name [get_full_name [get_property $path endpoint]] }
        }
        lappend rows [list $group [llength $paths] $worst $name]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row group count worst name
        puts $out [format "%-40s %9d %10.3f  %s" $group $count $worst $name]
    }
}

# Paths with no logic to upsize
set tables [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x32_c2_bm_bist"]
set table_data [get_pins -of_objects $tables -filter "direction == output"]
set transport [get_cells -hierarchical transport.rotated_*]
puts $out "\nPaths without logic"
set table_paths [find_timing_paths -path_delay max -corner slow -from $table_data -group_path_count 1000 -endpoint_path_count 1]
puts $out [format "256x32 read data to the table word register: worst %.3f ns over %d endpoints" [worst_of $table_paths] [llength $table_paths]]
set transport_paths [find_timing_paths -path_delay max -corner slow -from $transport -to [get_ports rotated_*] -group_path_count 1000 -endpoint_path_count 1]
puts $out [format "transport register to rotated_* pins: worst %.3f ns over %d endpoints" [worst_of $transport_paths] [llength $transport_paths]]
set transport_hold [find_timing_paths -path_delay min -corner fast -from $transport -to [get_ports rotated_*] -group_path_count 1000 -endpoint_path_count 1]
puts $out [format "transport register to rotated_* pins, hold at the fast corner: worst %.3f ns" [worst_of $transport_hold]]

# Core reset release, the checks at asynchronous reset pins only
set synchronizer [get_cells clk_reset.release_sync.second_stage*]
foreach {check delay} {recovery max removal min} {
    foreach corner {slow fast} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -from $synchronizer -path_group asynchronous -group_path_count 1 -endpoint_path_count 1]
        puts $out [format "core reset release: %s %.3f ns (%s)" $check [worst_of $paths] $corner]
    }
}
close $out

report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $::env(RETIME_REPORT).paths
report_checks -path_delay max -corner slow -from $table_data -format full_clock_expanded >> $::env(RETIME_REPORT).paths
report_checks -path_delay max -corner slow -from $transport -to [get_ports rotated_*] -format full_clock_expanded >> $::env(RETIME_REPORT).paths
puts [exec cat $::env(RETIME_REPORT)]
