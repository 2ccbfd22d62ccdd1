# Release tree of the core reset, from the synchronizer to every register of clk

set block [ord::get_db_block]
set tree_fanout 8
# Trunk wires are cut into pieces of at most this length (um). A cell is chosen so that its drive
# resistance times its load stays under a limit (ns). The leaves drive short nets and take 0.3 ns,
# about 0.2 ns of slew on placement. The levels above take a third of that, because their long
# nets are open to crosstalk, and a glitch on them would reset registers.
set trunk_segment 600.0
set leaf_drive_limit 0.3
set drive_limit 0.1

# Release net
# The net leaves the test_mode bypass behind the synchronizer's second stage. The tree has no
# registers, because the lanes must leave reset at the same edge as the frame timer and the
# register bridge, and scan shift drives them from rst_n through the bypass.
set second_stage NULL
foreach inst [$block getInsts] {
    if {[string match {clk_reset.release_sync.second_stage*} [$inst getName]]} { set second_stage $inst }
}
if {$second_stage eq "NULL"} { error "reset tree: no register clk_reset.release_sync.second_stage" }
set bypass NULL
foreach iterm [[[$second_stage findITerm Q] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm S] ne "NULL" && [$inst findITerm X] ne "NULL"} {
        set bypass $inst
    }
}
if {$bypass eq "NULL"} { error "reset tree: no multiplexer behind [$second_stage getName]" }

proc tree_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Port behind a net, through buffers
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [tree_buffer [$iterm getInst]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}
if {[driving_port [[$bypass findITerm S] getNet]] ne "test_mode"} {
    error "reset tree: [$bypass getName] behind [$second_stage getName] is not selected by test_mode"
}
set release_net [[$bypass findITerm X] getNet]

# Loads of a net through buffers: the buffers, and every other input pin with its depth
proc walk_tree {net depth} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[tree_buffer $inst]} {
            lappend buffers $inst
            set output [[$inst findITerm X] getNet]
            if {$output eq "NULL"} continue
            lassign [walk_tree $output [expr {$depth + 1}]] below_buffers below_sinks
            lappend buffers {*}$below_buffers
            lappend sinks {*}$below_sinks
        } else {
            lappend sinks [list $iterm $depth]
        }
    }
    list $buffers $sinks
}

# Old buffers out
# The timing-driven placement has already buffered the net as a deep chain.
lassign [walk_tree $release_net 0] old_buffers old_sinks
set sinks [lmap sink $old_sinks {lindex $sink 0}]
foreach inst $old_buffers {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
}
puts "Reset tree: [llength $sinks] sinks on [$release_net getName], [llength $old_buffers] repair buffers removed"

# Buffer cells, weakest first
set slow_file [lindex [dict get $corner_libs slow] 0]
set library ""
foreach lib [get_libs *] {
    if {[get_property $lib filename] eq $slow_file} { set library [get_name $lib] }
}
set buffer_cells {}
foreach cell [get_lib_cells $library/sg13g2_buf_*] {
    if {[get_property $cell dont_use] || ![get_property $cell is_buffer]} continue
    set output [get_lib_pins -of_objects $cell -filter "direction == output"]
    lappend buffer_cells [list [get_name $cell] [get_property $output drive_resistance]]
}
set buffer_cells [lsort -real -decreasing -index 1 $buffer_cells]
if {![llength $buffer_cells]} { error "reset tree: no usable sg13g2_buf_* cell in $library" }
# F/m to pF/um
set wire_capacitance [expr {[rsz::wire_signal_capacitance slow] * 1e6}]

set input_capacitance [dict create]
proc pin_capacitance {iterm} {
    global input_capacitance library
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $input_capacitance $key]} {
        dict set input_capacitance $key [get_property [get_lib_pins $library/$key] capacitance]
    }
    dict get $input_capacitance $key
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Macros with their halo, which has no rows
set macro_boxes {}
set macro_clearance [dbu 15.0]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
        [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
}

# A point that falls on a macro moves to the nearest side of it.
proc clear_of_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
        set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
            [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# One buffer at the centroid of its loads, each load given as {x y iterm}, or at the given place.
# The wire is taken as a star from the buffer to each load, which is longer than the routed tree,
# so the cell errs on the strong side. Returns the new buffer as a load of the level above.
set buffer_count 0
proc add_buffer {loads role limit {place {}}} {
    global block buffer_cells wire_capacitance buffer_count
    if {[llength $place]} {
        lassign $place x y
    } else {
        set x 0.0
        set y 0.0
        foreach load $loads {
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set x [expr {round($x / [llength $loads])}]
        set y [expr {round($y / [llength $loads])}]
    }
    lassign [clear_of_macros $x $y] x y
    set capacitance 0.0
    set wire 0
    foreach load $loads {
        lassign $load load_x load_y iterm
        set wire [expr {$wire + abs($load_x - $x) + abs($load_y - $y)}]
        set capacitance [expr {$capacitance + [pin_capacitance $iterm]}]
    }
    set capacitance [expr {$capacitance + [micron $wire] * $wire_capacitance}]
    set cell [lindex $buffer_cells end 0]
    foreach candidate $buffer_cells {
        lassign $candidate name resistance
        if {$resistance * $capacitance <= $limit} {
            set cell $name
            break
        }
    }

    set name reset_tree_${role}_[incr buffer_count]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm X] connect $net
    foreach load $loads {
        set iterm [lindex $load 2]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    list $x $y [$inst findITerm A]
}

# Loads cut into groups of about equal size by location, halving the longer side of each box
proc split_groups {loads count} {
    if {$count == 1} { return [list $loads] }
    set xs [lmap load $loads {lindex $load 0}]
    set ys [lmap load $loads {lindex $load 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $loads] * double($first) / $count)}]
    concat [split_groups [lrange $loads 0 [expr {$cut - 1}]] $first] \
        [split_groups [lrange $loads $cut end] [expr {$count - $first}]]
}

# Columns
# One per lane, found from the delay-buffer macros, lane 0 at the west end
set delay_buffer_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $delay_buffer_master} { lappend delay_buffer_boxes [$inst getBBox] }
}
set lane_count [llength $delay_buffer_boxes]
if {$lane_count == 0} { error "reset tree: no $delay_buffer_master macros" }
set core [$block getCoreArea]
set column_width [expr {double([$core dx]) / $lane_count}]

# Sinks join the column they stand in. Placement spreads a lane's logic beyond its own column
# (lane 3 reaches into column 5), so a sub-tree by lane would cross its neighbours.
# The sinks are legalized first: a register that the global placement leaves over a macro's halo
# moves to a row on either side of the macro, and grouped by its first place it could land
# across the macro from the rest of its group.
detailed_placement
set columns [dict create]
set own_lane [dict create]
for {set column 0} {$column < $lane_count} {incr column} {
    dict set columns $column {}
    dict set own_lane $column 0
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [center $inst] x y
    set column [expr {min($lane_count - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    dict lappend columns $column [list $x $y $iterm]
    if {[regexp {^lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && $lane == $column} { dict incr own_lane $column }
}

# Column trees
# Cells north of a delay buffer are cut off from the rest of their column by the macro, so each
# side gets sub-trees of its own, joined only at the column's branch. Every side takes the same
# number of levels, the fewest that leave the branch at most 8 loads, and each level groups all
# loads of the level below, so every sink of a column has the same depth.
proc side_of {load} {
    lassign $load x y
    set side 0
    foreach box $::delay_buffer_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMax]} { incr side }
    }
    return $side
}

proc groups_needed {count levels} {
    expr {int(ceil($count / pow($::tree_fanout, $levels)))}
}

set branches {}
set column_levels [dict create]
dict for {column loads} $columns {
    if {![llength $loads]} { error "reset tree: no sinks in column $column" }
    set sides [dict create]
    foreach load $loads {
        dict lappend sides [side_of $load] $load
    }
    set levels 0
    while {[tcl::mathop::+ {*}[lmap side_loads [dict values $sides] {groups_needed [llength $side_loads] $levels}]] > $tree_fanout} {
        incr levels
    }
    set tops {}
    foreach side_loads [dict values $sides] {
        for {set level 1} {$level <= $levels} {incr level} {
            set limit [expr {$level == 1 ? $leaf_drive_limit : $drive_limit}]
            set groups [split_groups $side_loads [groups_needed [llength $side_loads] 1]]
            set side_loads [lmap group $groups {add_buffer $group column${column}_level${level} $limit}]
        }
        lappend tops {*}$side_loads
    }
    incr levels
    set branch [add_buffer $tops column${column}_branch $drive_limit]
    lappend branches [list {*}$branch $levels]
    dict set column_levels $column $levels
}

# Trunk
# The columns are joined in pairs up to one buffer in the middle of the strip. A long edge gets
# repeaters, and a parent pads the edge to its shallower child with more of them, so that every
# column sits at the same depth below the trunk's root.
proc manhattan {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Repeaters from a node toward a point, evenly spaced, the last one at the point if asked
proc repeaters {from to count {at_end 0}} {
    set node $from
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / ($count + 1 - $at_end)}]
        set x [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
        set y [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
        set node [add_buffer [list [lrange $node 0 2]] repeater $::drive_limit [list $x $y]]
    }
    return $node
}

proc join_columns {nodes} {
    global trunk_segment
    if {[llength $nodes] == 1} { return [lindex $nodes 0] }
    set half [expr {[llength $nodes] / 2}]
    set children [list [join_columns [lrange $nodes 0 [expr {$half - 1}]]] [join_columns [lrange $nodes $half end]]]
    set x [expr {([lindex $children 0 0] + [lindex $children 1 0]) / 2}]
    set y [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2}]
    set counts {}
    foreach child $children {
        lappend counts [expr {max(0, int(ceil([micron [manhattan $child [list $x $y]]] / $trunk_segment)) - 1)}]
    }
    set depth [tcl::mathfunc::max {*}[lmap child $children count $counts {expr {[lindex $child 3] + $count}}]]
    set heads {}
    foreach child $children count $counts {
        set count [expr {$depth - [lindex $child 3]}]
        lappend heads [lrange [repeaters $child [list $x $y] $count] 0 2]
    }
    list {*}[add_buffer $heads trunk $::drive_limit] [expr {$depth + 1}]
}

set root [join_columns $branches]

# Feed from the bypass to the trunk's root, common to every sink
# Its last repeater stands at the bypass, because the multiplexer is too weak to hold a long wire
# against its neighbours.
lassign [center $bypass] bypass_x bypass_y
set feed_count [expr {max(1, int(ceil([micron [manhattan $root [list $bypass_x $bypass_y]]] / $trunk_segment)))}]
set head [repeaters $root [list $bypass_x $bypass_y] $feed_count 1]
[lindex $head 2] connect $release_net

# Depth of every sink
lassign [walk_tree $release_net 0] tree_buffers tree_sinks
set depths [lsort -unique -integer [lmap sink $tree_sinks {lindex $sink 1}]]
if {[llength $tree_sinks] != [llength $sinks] || [llength $depths] != 1} {
    error "reset tree: [llength $tree_sinks] of [llength $sinks] sinks reached, at depths $depths"
}

# Kept as built
# The later repairs would rebuild the tree net by net and lose its balance. An instance can be
# wired no more once it is dont_touch, so this comes last.
$release_net setDoNotTouch 1
foreach inst $tree_buffers {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
}

# Summary
set trunk_levels [expr {[lindex $root 3] - [tcl::mathfunc::max {*}[dict values $column_levels]]}]
puts "Reset tree: $depths buffer levels to every sink: $feed_count to the trunk, $trunk_levels in the trunk\
    with its repeaters, [lsort -unique [dict values $column_levels]] in each column"
set cells [dict create]
set area 0.0
foreach inst $tree_buffers {
    set master [$inst getMaster]
    dict incr cells [$master getName]
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
puts [format "Reset tree: %d buffers (%s), %.0f um2" [llength $tree_buffers] \
    [join [lmap {cell count} [lsort -stride 2 -dictionary $cells] {string cat "$count $cell"}] {, }] $area]
dict for {column loads} $columns {
    puts [format "Reset tree: column %d, %d sinks, %d of them of lane %d" $column [llength $loads] [dict get $own_lane $column] $column]
}

# Slew and load of the tree on its own, since no repair will mend it
estimate_parasitics -placement
set worst_slew 0.0
foreach inst $tree_buffers {
    foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]]] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
}
with_output_to_variable violations { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set tree_violations [regexp -all -line {^\s*reset_tree_\S+/X\M} $violations]
puts [format "Reset tree: worst slew %.3f ns on placement, %d tree drivers over a limit" $worst_slew $tree_violations]
if {$worst_slew > 1.0 || $tree_violations} { error "reset tree: over a slew, capacitance or fanout limit" }
