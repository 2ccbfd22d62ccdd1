# A hand-off SDC read alone on the hand-off netlist and parasitics. Its port slacks must equal
# those of the project's own constraints, which shows that the budgets were resolved right.

source flow/lib/common.tcl
source flow/lib/handoff_common.tcl

read_physical_views
read_timing_views
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_$corner.spef
read_sdc $::env(HANDOFF_SDC)

# Slacks under the project's constraints
set expected [dict create]
set timing [open $::env(HANDOFF_TIMING)]
while {[gets $timing line] >= 0} {
    if {[lindex $line 0] eq "slack"} {
        dict set expected [lindex $line 1] [lrange $line 2 3]
    }
}
close $timing

# Half a picosecond covers the rounding of the delays to 0.1 ps.
set found [port_slacks]
set misses {}
set largest 0.0
dict for {port slacks} $expected {
    if {![dict exists $found $port]} {
        lappend misses "$port: not in the netlist"
        continue
    }
    foreach want $slacks got [dict get $found $port] side {setup hold} {
        if {"none" in [list $got $want]} {
            set difference [expr {$got eq $want ? 0.0 : "Inf"}]
        } else {
            set difference [expr {abs($got - $want)}]
        }
        set largest [expr {max($largest, $difference)}]
        if {$difference > 0.0005} {
            lappend misses "$port: $side slack $got ns, $want ns under the project's constraints"
        }
    }
}
puts "read back $::env(HANDOFF_SDC): [dict size $found] ports, largest slack difference [format %.4f $largest] ns"
if {[llength $misses]} {
    puts "[llength $misses] port slacks differ, for example:"
    puts [join [lrange $misses 0 9] \n]
    exit 1
}
