# Reference clock arrivals and port slacks of one mode at one corner, under the project's constraints

source flow/lib/common.tcl
source flow/lib/handoff_common.tcl

read_physical_views
read_timing_views
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef

# The SDC asks the sign-off helper for the register nearest each clock's mean arrival, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

set timing_file $::env(HANDOFF_TIMING)
set timing [open $timing_file.part w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] 3]
    set early [format %.6f [get_property $pin arrival_min_rise]]
    set late [format %.6f [get_property $pin arrival_max_rise]]
    puts $timing [list arrival $name $early $late [get_full_name $pin]]
}
foreach side {max min} {
    puts $timing [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]]
}
dict for {port slacks} [port_slacks] {
    puts $timing [list slack $port {*}$slacks]
}
close $timing
file rename -force $timing_file.part $timing_file
