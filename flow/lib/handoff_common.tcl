# Views and port slacks shared by the hand-off runs of one corner

set handoff $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

# Liberty as sign-off reads it
# The kit's cell library (revision 0.1.4), which sign-off's corner entries name, and the kit's SRAM
# views, because the platform's copy of the 512x64 gives a capacitance limit in farads. The SRAMs'
# fast corner is at -55 C, not -40 C.
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib]
foreach master $macro_masters {
    lappend liberty_files $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}

proc read_physical_views {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}

proc read_timing_views {} {
    global liberty_files
    foreach lib $liberty_files {
        read_liberty $lib
    }
}

# Worst setup and hold slack of the paths from each input and to each output, in ns, or none
proc port_slacks {} {
    set slacks [dict create]
    foreach port [get_ports *] {
        set direction [sta::port_direction $port]
        if {$direction ni {input output}} continue
        set end [expr {$direction eq "input" ? "-from" : "-to"}]
        set values {}
        foreach side {max min} {
            set worst none
            foreach path [find_timing_paths $end $port -path_delay $side] {
                set slack [expr {[$path slack] * 1e9}]
                if {$worst eq "none" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne "none"} {
                set worst [format %.6f $worst]
            }
            lappend values $worst
        }
        dict set slacks [get_full_name $port] $values
    }
    return $slacks
}
