# Shared steps of the stage scripts

set design_name $::env(DESIGN)
set results $::env(FLOW_BUILD)
set reports $results/reports
file mkdir $reports
source flow/$design_name/setup.tcl
source $::env(PNR_COMMANDS)
set_thread_count $::env(THREADS)

proc read_views {} {
    global tech_lef cell_lefs corner_libs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Timing set-up that every stage repeats after loading its database
proc read_timing {} {
    global sdc_file rc_script dont_use_cells
    read_sdc $sdc_file

    # Scan shift times the resets' release at the synchronizers' first stages, which the
    # functional mode leaves out. The path is the same in both modes, so the flow repairs it.
    unset_path_exceptions -hold -from [get_ports {rst_n presetn}]

    source $rc_script
    set_dont_use $dont_use_cells
}

# Needs the tracks, so it comes after the floorplan
proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {name} {
    global results
    read_views
    read_db $results/$name.odb
    read_timing
    set_layers
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb.part
    write_def $results/$name.def.part
    file rename -force $results/$name.def.part $results/$name.def
    file rename -force $results/$name.odb.part $results/$name.odb
}

# Steps that a variant adds at one point of a stage
proc run_variant_steps {point} {
    global variant_steps
    if {![dict exists $variant_steps $point]} return
    foreach script [dict get $variant_steps $point] {
        uplevel #0 [list source $script]
    }
}

proc micron {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Electrical repair of every net, test nets included
# The functional constraints hold scan_en and test_mode constant, and the timer then gives the
# nets behind them no slew, so repair_design leaves their buffer trees as they are. Sign-off
# judges slew on them all the same, so we lift the case analysis for the repair.
proc repair_design_all_nets {} {
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design
    set_case_analysis 0 $test_ports
}
