# One timing path of a routed layout, stage by stage, on a given cell library: the comparison of the
# two library revisions (run r14) times the same path on each and lines the stages up.
#
# Environment: DESIGN, LIBRARY (the cell library's Liberty of the corner), CORNER (slow_1p08V_125C,
# typ_1p20V_25C or fast_1p32V_m40C), DEF, SPEF (sign-off's parasitics of that corner), SDC, FROM and
# TO (pins), SIDE (max or min), REPORT (output file); THROUGH, if set, names a file of the data
# path's pins, one a line, so that both revisions time the same stages.
# openroad -no_splash -exit flow/lib/library_paths.tcl

foreach name {DESIGN LIBRARY CORNER DEF SPEF SDC FROM TO SIDE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "library_paths: $name is not set"
    }
}
foreach name {LIBRARY DEF SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "library_paths: $name $::env($name) is not readable"
    }
}
source flow/$::env(DESIGN)/setup.tcl
set corner $::env(CORNER)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_liberty $::env(LIBRARY)
# The SRAMs keep the kit's views under either cell library. Their fast corner is at -55 C.
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $corner].lib
}
read_def $::env(DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [lindex [split $corner _] 0]
set ::clock_tree_built 1
read_sdc $::env(SDC)

set through {}
if {[info exists ::env(THROUGH)] && $::env(THROUGH) ne ""} {
    set file [open $::env(THROUGH)]
    foreach pin [split [string trim [read $file]] \n] {
        lappend through -through [get_pins $pin]
    }
    close $file
}
set paths [find_timing_paths -from [get_pins $::env(FROM)] {*}$through -to [get_pins $::env(TO)] -path_delay $::env(SIDE)]
if {[llength $paths] == 0} {
    error "library_paths: no $::env(SIDE) path from $::env(FROM) to $::env(TO)"
}
set out [open $::env(REPORT).part w]
puts $out "library [file tail [file dirname [file dirname [file dirname $::env(LIBRARY)]]]] $::env(LIBRARY)"
close $out
report_checks -from [get_pins $::env(FROM)] {*}$through -to [get_pins $::env(TO)] -path_delay $::env(SIDE) \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 4 >> $::env(REPORT).part
file rename -force $::env(REPORT).part $::env(REPORT)
