# Figures of the layout update on one corner of the hand-off: clock-to-output and output slack at
# the rotated_* pins by lane, and the setup slack of the rotator-to-transport paths and of the
# table word registers
# make path-figures runs it for each corner and mode (FIGURES_SDC)

source flow/lib/common.tcl
source flow/lib/handoff_common.tcl

read_physical_views
read_timing_views
read_def $handoff/$design.def
read_spef $handoff/${design}_$corner.spef
set ::clock_tree_built 1
set mode_sdc $::env(FIGURES_SDC)
read_sdc $mode_sdc
set side [expr {[string match fast* $corner] ? "min" : "max"}]

proc worst {paths} {
    set slack none
    foreach path $paths {
        set value [expr {[$path slack] * 1e9}]
        if {$slack eq "none" || $value < $slack} { set slack $value }
    }
    return $slack
}

# Output pins by lane: 32 data bits, then valid and first
puts "corner $corner, $side paths, [file tail $mode_sdc]"
for {set lane 0} {$lane < 8} {incr lane} {
    set ports [get_ports [list "rotated_valid\[$lane\]" "rotated_first\[$lane\]"]]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        lappend ports [get_ports "rotated_data\[$bit\]"]
    }
    set arrivals {}
    set slacks {}
    foreach port $ports {
        set path [lindex [find_timing_paths -to $port -path_delay $side] 0]
        lappend arrivals [expr {[$path data_arrival_time] * 1e9}]
        lappend slacks [expr {[$path slack] * 1e9}]
    }
    puts [format "lane %d: rotated_* clock-to-output %.3f to %.3f ns (spread %.3f), output slack %.3f ns" $lane \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [tcl::mathfunc::min {*}$slacks]]
}

# Into the transport registers, and into the table word registers
set transport [get_pins -hierarchical {transport.rotated_*/D}]
set words [get_pins -hierarchical {*table_lookup.word*/D}]
puts [format "rotator to transport registers (%d): worst slack %.3f ns" [llength $transport] \
    [worst [find_timing_paths -to $transport -path_delay $side -group_path_count 10000]]]
puts [format "table word registers (%d): worst slack %.3f ns" [llength $words] \
    [worst [find_timing_paths -to $words -path_delay $side -group_path_count 10000]]]
