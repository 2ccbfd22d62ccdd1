# Core reset release tree: depth, reach, fanout and balance between the lane columns
source [file join [file dirname [info script]] common.tcl]

set failures 0

proc report_line {status text} {
    puts [format "%-5s %s" $status $text]
    if {$status eq "FAIL"} { incr ::failures }
}

proc fatal {message} {
    report_line FAIL $message
    puts "RESET TREE FAIL"
    exit 1
}

# Views
# Liberty goes in ahead of the DEF, so that the timer links every cell.
if {[catch {
    set options [check_options {def "" spef "" design penola_dsc max_fanout 8 max_skew ""}]
    if {[dict get $options def] eq ""} { error "no DEF given (-def FILE)" }
    read_settings [dict get $options design]
    foreach lib [dict get $corner_libs slow] {
        if {![file readable $lib]} { error "cannot read Liberty $lib" }
        read_liberty $lib
    }
    set block [read_views [dict get $options def]]
} message]} {
    fatal $message
}
set max_fanout [dict get $options max_fanout]
# The columns may differ by no more than the clock tree's own skew bound, so that every lane sees
# the release about as evenly as the clock edge that it is timed against. That is also close to
# the whole recovery margin (0.158 ns) that the chain of repair buffers left on revision B at the
# grade's period.
set max_skew [dict get $options max_skew]
if {$max_skew eq ""} { set max_skew $cts_max_skew }
set spef [dict get $options spef]
puts "reset tree: [dict get $options def][expr {$spef eq "" ? ", wires estimated from placement" : " with $spef"}]"

# Cells by role
set roles [dict create]
proc role {inst} {
    global roles
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $roles $name]} {
        set outputs [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}]
        set cell [get_lib_cells -quiet $name]
        if {[llength $cell] && [get_property $cell is_buffer]} {
            dict set roles $name buffer
        } elseif {![llength $outputs]} {
            dict set roles $name diode
        } elseif {[$master findMTerm CLK] ne "NULL" && [lsearch -glob $outputs Q*] >= 0} {
            dict set roles $name register
        } else {
            dict set roles $name logic
        }
    }
    dict get $roles $name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# Root of the tree
# The bypass multiplexer behind the synchronizer's second stage drives it.
set second_stage NULL
foreach inst [$block getInsts] {
    if {[string match {clk_reset.release_sync.second_stage*} [$inst getName]]} { set second_stage $inst }
}
if {$second_stage eq "NULL"} { fatal "no tree: no synchronizer register clk_reset.release_sync.second_stage" }
set bypass NULL
set q_net [[$second_stage findITerm Q] getNet]
if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [$inst findITerm S] ne "NULL" && [$inst findITerm X] ne "NULL"} { set bypass $inst }
    }
}
if {$bypass eq "NULL"} { fatal "no tree: no bypass multiplexer behind [$second_stage getName]" }
set root_net [[$bypass findITerm X] getNet]
if {$root_net eq "NULL"} { fatal "no tree: the bypass [$bypass getName] drives nothing" }
set synchronizer [string range [$second_stage getName] 0 [string last . [$second_stage getName]]]

# Walk through buffers
# Loads of each tree net are counted whole, diodes included, against the fanout limit.
set tree_nets [dict create]
set tree_buffers 0
set sinks [dict create]
set others {}
set pending [list [list $root_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net depth
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        switch [role $inst] {
            buffer {
                incr tree_buffers
                set output [output_net $inst]
                if {$output ne "NULL"} { lappend pending [list $output [expr {$depth + 1}]] }
            }
            diode {}
            default {
                if {[[$iterm getMTerm] getName] eq "RESET_B"} {
                    dict set sinks $iterm $depth
                } else {
                    lappend others "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    dict set tree_nets $net $loads
}
if {$tree_buffers == 0 || ![dict size $sinks]} {
    fatal "no tree: [$root_net getName] reaches [dict size $sinks] reset pins through $tree_buffers buffers"
}
report_line PASS "root [$root_net getName] from the bypass [$bypass getName], $tree_buffers buffers, [dict size $sinks] sinks"

# Registers of clk
# Forward from the port through the clock tree and clock gates
set clocked [dict create]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { fatal "no clock port clk" }
set pending [list [$clock_port getNet]]
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch [role $inst] {
            register { dict set clocked $inst 1 }
            buffer - logic {
                set output [output_net $inst]
                if {$output ne "NULL"} { lappend pending $output }
            }
        }
    }
}
# Registers without a reset have RESET_B tied high and are no sinks
proc tied_high {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tiehi* [[[$driver getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set expected 0
set unreset 0
set missing {}
dict for {inst _} $clocked {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || [string first $synchronizer [$inst getName]] == 0} continue
    if {[tied_high $reset]} {
        incr unreset
        continue
    }
    incr expected
    if {![dict exists $sinks $reset]} { lappend missing "[$inst getName]/RESET_B" }
}
set strangers {}
dict for {iterm _} $sinks {
    if {![dict exists $clocked [$iterm getInst]]} { lappend strangers "[[$iterm getInst] getName]/RESET_B" }
}
foreach {kind names} [list "not reached through the tree" $missing "on the tree but not clocked by clk" $strangers \
        "on the tree but not a reset pin" $others] {
    foreach name [lrange $names 0 4] {
        puts "  [string map {\\ {}} $name] is $kind"
    }
    if {[llength $names] > 5} { puts "  [expr {[llength $names] - 5}] more $kind" }
}
report_line [expr {[llength $missing] + [llength $strangers] + [llength $others] ? "FAIL" : "PASS"}] \
    "reach: [expr {$expected - [llength $missing]}] of $expected reset pins of clk through the tree,\
    [llength $strangers] of other clocks, [llength $others] other pins and $unreset registers without reset"

# Levels
set depths [dict create]
dict for {iterm depth} $sinks {
    dict incr depths $depth
}
set levels [lsort -integer [dict keys $depths]]
if {[llength $levels] > 1} {
    foreach depth $levels {
        puts "  [dict get $depths $depth] sinks behind $depth buffers"
    }
}
report_line [expr {[llength $levels] == 1 ? "PASS" : "FAIL"}] \
    "levels: [lindex $levels 0] to [lindex $levels end] buffers from the bypass to a sink"

# Fanout
set worst 0
set over 0
dict for {net loads} $tree_nets {
    set worst [expr {max($worst, $loads)}]
    if {$loads > $max_fanout} {
        incr over
        if {$over <= 5} { puts "  [string map {\\ {}} [$net getName]] drives $loads pins" }
    }
}
report_line [expr {$over ? "FAIL" : "PASS"}] "fanout: at most $worst pins on [dict size $tree_nets] tree nets, limit $max_fanout"

# Columns
# One per lane, found from the delay-buffer macros, lane 0 at the west end
set lane_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $delay_buffer_master} { incr lane_count }
}
if {$lane_count == 0} { fatal "no lane columns: no $delay_buffer_master macros" }
set core [$block getCoreArea]
set column_width [expr {double([$core dx]) / $lane_count}]

# Arrival of the release at the slow corner
# Only delays from the bypass are used, so the clock's period and latency do not matter.
create_clock -name clk -period 10.0 [get_ports clk]
if {$spef ne ""} {
    if {![file readable $spef]} { fatal "cannot read the parasitics $spef" }
    read_spef $spef
} else {
    source $rc_script
    estimate_parasitics -placement
}
# Reading parasitics leaves the timing graph unbuilt, and a property query on it then crashes
# the timer, so a search comes first.
worst_slack -max
set start [get_property [get_pins "[$bypass getName]/X"] arrival_max_rise]
set delays [dict create]
for {set column 0} {$column < $lane_count} {incr column} {
    dict set delays $column {}
}
dict for {iterm depth} $sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set column [expr {min($lane_count - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    set arrival [get_property [get_pins "[$inst getName]/RESET_B"] arrival_max_rise]
    dict lappend delays $column [expr {$arrival - $start}]
}

puts [format "  %6s %6s %9s %9s %9s" column sinks "first ns" "mean ns" "last ns"]
set means {}
set lasts {}
dict for {column values} $delays {
    if {![llength $values]} {
        puts [format "  %6d %6d" $column 0]
        continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend means $mean
    lappend lasts [lindex $values end]
    puts [format "  %6d %6d %9.3f %9.3f %9.3f" $column [llength $values] [lindex $values 0] $mean [lindex $values end]]
}
set mean_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
set last_skew [expr {[tcl::mathfunc::max {*}$lasts] - [tcl::mathfunc::min {*}$lasts]}]
report_line [expr {$last_skew <= $max_skew ? "PASS" : "FAIL"}] [format \
    "skew between columns %.3f ns of the last sink, %.3f ns of the mean, bound %.3f ns" $last_skew $mean_skew $max_skew]

if {$failures} {
    puts "RESET TREE FAIL ($failures)"
    exit 1
}
puts "RESET TREE PASS"
