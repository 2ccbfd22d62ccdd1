# Placed design against the floorplan and scan plan

source [file join [file dirname [info script]] common.tcl]

set violation_lines 100
set results {}

proc violation {check text} {
    global violations violation_lines
    dict incr violations $check
    if {[dict get $violations $check] <= $violation_lines} {
        puts "  $check: [string map {\\ {}} $text]"
    }
}

proc result {check summary} {
    global violations violation_lines results
    set count [expr {[dict exists $violations $check] ? [dict get $violations $check] : 0}]
    if {$count > $violation_lines} {
        puts "  $check: [expr {$count - $violation_lines}] more violations not listed"
    }
    set verdict [expr {$count ? "FAIL" : "pass"}]
    puts [format "%-12s %-4s  %s" $check $verdict $summary]
    lappend results $verdict
}

proc fatal {message} {
    puts "floorplan: cannot run: $message"
    puts "FLOORPLAN FAIL"
    exit 1
}

set violations [dict create]

# Design, views and the flow's settings
if {[catch {
    set options [check_options {def "" design penola_dsc revision A release 1.1 before_stitching 0}]
    if {[dict get $options def] eq ""} { error "no DEF given (-def FILE)" }
    set design_name [dict get $options design]
    read_settings $design_name
    set block [read_views [dict get $options def]]
} message]} {
    fatal $message
}
set def_file [dict get $options def]
set revision [dict get $options revision]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
    expr {$value / double($::dbu)}
}

# The halo is set where the flow places its macros.
set floorplan_script flow/$design_name/floorplan.tcl
if {[catch {set text [read [set channel [open $floorplan_script]]]; close $channel}]} {
    fatal "cannot read $floorplan_script"
}
if {![regexp -line {^\s*set\s+macro_halo\s+([0-9.]+)} $text -> macro_halo]} {
    fatal "no macro_halo setting in $floorplan_script"
}
foreach name {delay_buffer_master sine_table_master place_density signal_layers clock_layers scan_flops scan_chains scan_clock_chains} {
    if {![info exists $name]} { fatal "no $name setting in flow/$design_name/setup.tcl" }
}

set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]
set core_bottom [micron [$core yMin]]
set core_top [micron [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set die [$block getDieArea]
set die_left [micron [$die xMin]]
set die_right [micron [$die xMax]]
set die_bottom [micron [$die yMin]]
set die_top [micron [$die yMax]]
puts [format "floorplan: %s, core %.2f x %.2f um, revision %s" $def_file $core_width [expr {$core_top - $core_bottom}] $revision]

# Ports by name and bit
proc port_base {name} {
    regsub {\[\d+\]$} $name {} base
    return $base
}

proc port_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return 0
}

set port_width [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict incr port_width [port_base [$bterm getName]]
}
if {![dict exists $port_width sample_valid]} {
    fatal "no sample_valid port, so the lane count is unknown"
}
set lanes [dict get $port_width sample_valid]
set column [expr {$core_width / $lanes}]

# Utilization
# Revision A is held to the flow's placement density, revision B to the specification's ceiling.
set ceiling 65.0
switch $revision {
    A { set bound [expr {100.0 * $place_density}] }
    B { set bound $ceiling }
    default { fatal "unknown revision $revision" }
}
if {$bound > $ceiling} {
    violation utilization [format "the flow's bound %.1f%% is over the ceiling of %.1f%%" $bound $ceiling]
}
set figures [utilization $block]
set percent [dict get $figures percent]
if {$percent > $bound} {
    violation utilization [format "%.2f%% of the core is over the bound of %.1f%%" $percent $bound]
}
result utilization [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), bound %.1f%%" \
    $percent [dict get $figures cell_area] [dict get $figures macro_area] [dict get $figures core_area] $bound]

# Keep-outs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set halos {}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    lappend halos [list [$macro getName] [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
set cells_checked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    incr cells_checked
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach halo $halos {
        lassign $halo macro hx0 hy0 hx1 hy1
        if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
            violation keep-outs [format "%s (%s) at (%.2f, %.2f) is inside the %.1f um halo of %s" \
                [$inst getName] [[$inst getMaster] getName] [micron $x0] [micron $y0] $macro_halo $macro]
        }
    }
}
result keep-outs [format "%d cells against the %.1f um halo of %d macros" $cells_checked $macro_halo [llength $macros]]

# Pin sides
proc pin_place {bterm} {
    global die_left die_right die_bottom die_top
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [$bterm getBBox]
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set distances [dict create \
        north [expr {$die_top - [micron [$box yMax]]}] \
        south [expr {[micron [$box yMin]] - $die_bottom}] \
        east [expr {$die_right - [micron [$box xMax]]}] \
        west [expr {[micron [$box xMin]] - $die_left}]]
    set edge none
    set nearest 1.0
    dict for {side distance} $distances {
        if {$distance <= $nearest} {
            set edge $side
            set nearest $distance
        }
    }
    list $edge $x $y
}

proc lane_of {name} {
    global port_width lanes
    set per_lane [expr {[dict get $port_width [port_base $name]] / $lanes}]
    expr {[port_index $name] / max(1, $per_lane)}
}

proc column_of {x} {
    global core_left column lanes
    set offset [expr {$x - $core_left}]
    if {$offset < 0} { return -1 }
    set lane [expr {int(floor($offset / $column))}]
    expr {$lane < $lanes ? $lane : -1}
}

set west_ports {apb_* epoch pclk rst_n presetn scan_en test_mode scan_in scan_out}
set clk_tolerance 50.0
set east_spans [dict create]
set pins_checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set base [port_base $name]
    set place [pin_place $bterm]
    incr pins_checked
    if {![llength $place]} {
        violation pins "$name has no placed pin"
        continue
    }
    lassign $place edge x y
    set where [format "%s at (%.2f, %.2f)" $edge $x $y]
    if {$edge eq "none"} {
        violation pins [format "%s at (%.2f, %.2f) is not on the die edge" $name $x $y]
        continue
    }
    if {[string match sample_* $base]} {
        set side north
    } elseif {[string match frame_* $base] || [string match spectrum_* $base]} {
        set side south
    } elseif {[string match rotated_* $base]} {
        set side east
    } elseif {$base eq "clk"} {
        set side south
    } else {
        set side ""
        foreach pattern $west_ports {
            if {[string match $pattern $base]} { set side west }
        }
        if {$side eq ""} {
            violation pins "$name has no side in the plan"
            continue
        }
    }
    if {$edge ne $side} {
        violation pins "$name is on the $where, expected $side"
        continue
    }
    if {$side in {north south} && $base ne "clk"} {
        set lane [lane_of $name]
        set found [column_of $x]
        if {$found != $lane} {
            violation pins [format "%s of lane %d is at x %.2f in column %s, expected %.2f to %.2f" $name $lane $x \
                [expr {$found < 0 ? "none" : $found}] [expr {$core_left + $lane * $column}] [expr {$core_left + ($lane + 1) * $column}]]
        }
    }
    if {$base eq "clk"} {
        set middle [expr {($die_left + $die_right) / 2.0}]
        if {abs($x - $middle) > $clk_tolerance} {
            violation pins [format "clk is at x %.2f, %.1f um from the middle of the south edge (at most %.1f)" $x [expr {abs($x - $middle)}] $clk_tolerance]
        }
    }
    if {$side eq "east"} {
        set lane [lane_of $name]
        if {[dict exists $east_spans $lane]} {
            lassign [dict get $east_spans $lane] low high
            dict set east_spans $lane [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
        } else {
            dict set east_spans $lane [list $y $y]
        }
    }
}

# East pins must come in lane order, every lane's pins apart from the next lane's.
set rising 0
set falling 0
for {set lane 0} {$lane + 1 < $lanes} {incr lane} {
    if {![dict exists $east_spans $lane] || ![dict exists $east_spans [expr {$lane + 1}]]} continue
    lassign [dict get $east_spans $lane] low high
    lassign [dict get $east_spans [expr {$lane + 1}]] next_low next_high
    if {$high < $next_low} { incr rising }
    if {$low > $next_high} { incr falling }
}
if {$lanes > 1 && $rising != $lanes - 1 && $falling != $lanes - 1} {
    dict for {lane span} [lsort -stride 2 -integer -index 0 $east_spans] {
        violation pins [format "rotated_* of lane %d span y %.2f to %.2f on the east edge, out of lane order" $lane {*}$span]
    }
}
result pins [format "%d pins, %d lanes in columns of %.2f um" $pins_checked $lanes $column]

# Macros
proc lane_macros {master} {
    global block
    set found [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} {
            violation macros "[$inst getName] has no lane index in its name"
            continue
        }
        dict set found $lane $inst
    }
    return $found
}

proc inside_core {inst} {
    global core_left core_right core_bottom core_top
    set box [$inst getBBox]
    set out {}
    set overhang [expr {$core_left - [micron [$box xMin]]}]
    if {$overhang > 0} { lappend out [format "%.2f um beyond the west core edge" $overhang] }
    set overhang [expr {[micron [$box xMax]] - $core_right}]
    if {$overhang > 0} { lappend out [format "%.2f um beyond the east core edge" $overhang] }
    set overhang [expr {$core_bottom - [micron [$box yMin]]}]
    if {$overhang > 0} { lappend out [format "%.2f um beyond the south core edge" $overhang] }
    set overhang [expr {[micron [$box yMax]] - $core_top}]
    if {$overhang > 0} { lappend out [format "%.2f um beyond the north core edge" $overhang] }
    return $out
}

set delay_buffers [lane_macros $delay_buffer_master]
set sine_tables [lane_macros $sine_table_master]
foreach {kind found} [list "delay buffers" $delay_buffers "sine tables" $sine_tables] {
    if {[dict size $found] != $lanes} {
        violation macros "[dict size $found] $kind for $lanes lanes"
    }
}

# Delay buffers: unrotated, inside the core, even and odd lanes in two rows with a channel between
set minimum_channel 60.0
set row_bottoms [dict create]
dict for {lane inst} $delay_buffers {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} {
        violation macros "[$inst getName] (lane $lane) is $orient, expected R0 or MX"
    }
    foreach overhang [inside_core $inst] {
        violation macros "[$inst getName] (lane $lane) reaches $overhang"
    }
    dict lappend row_bottoms [expr {$lane % 2}] [micron [[$inst getBBox] yMin]]
}
set channel_text "no channel"
if {[dict size $row_bottoms] == 2} {
    set rows {}
    foreach parity {0 1} {
        set bottoms [lsort -unique -real [dict get $row_bottoms $parity]]
        if {[llength $bottoms] != 1} {
            violation macros "delay buffers of [expr {$parity ? "odd" : "even"}] lanes are not in one row (y [join $bottoms {, }])"
        }
        lappend rows [lindex $bottoms 0]
    }
    set height [micron [[[dict get $delay_buffers 0] getMaster] getHeight]]
    set upper [tcl::mathfunc::max {*}$rows]
    set lower [tcl::mathfunc::min {*}$rows]
    set channel [expr {$upper - ($lower + $height)}]
    set channel_text [format "channel %.2f um" $channel]
    if {$channel < $minimum_channel} {
        violation macros [format "the channel between the delay-buffer rows is %.2f um, at least %.1f is needed" $channel $minimum_channel]
    }
} elseif {[dict size $delay_buffers] > 1} {
    violation macros "delay buffers are not in two staggered rows"
}

# Sine tables: one row near the south edge, unrotated
set south_margin 50.0
set table_bottoms {}
dict for {lane inst} $sine_tables {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        violation macros "[$inst getName] (lane $lane) is $orient, expected an unrotated orientation"
    }
    foreach overhang [inside_core $inst] {
        violation macros "[$inst getName] (lane $lane) reaches $overhang"
    }
    set bottom [micron [[$inst getBBox] yMin]]
    lappend table_bottoms $bottom
    if {$bottom - $core_bottom > $south_margin} {
        violation macros [format "%s (lane %d) is %.2f um above the south core edge, at most %.1f" \
            [$inst getName] $lane [expr {$bottom - $core_bottom}] $south_margin]
    }
}
if {[llength [lsort -unique -real $table_bottoms]] > 1} {
    violation macros "sine tables are not in one row (y [join [lsort -unique -real $table_bottoms] {, }])"
}
result macros "[dict size $delay_buffers] delay buffers, [dict size $sine_tables] sine tables, $channel_text"

# Register regions of layout release 1.2
# Each rotated_* output bit has its transport register at the east end of the band, near its pin,
# and each lane's table word registers lie over the data outputs of their own sine table, in the
# stretch of the data outputs on the same side of the address pins.
if {[dict get $options release] eq "1.2"} {
    set transport_reach 160.0
    set transport_pin_reach 600.0
    set word_reach 50.0
    set word_side_margin 5.0

    set transport_count 0
    set transport_worst 0.0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match rotated_* $name] || [$bterm getIoType] ne "OUTPUT"} continue
        set register_name "transport.[string map {[ \\[ ] \\]} $name]\$_DFF_PP0_"
        set inst [$block findInst $register_name]
        if {$inst eq "NULL"} {
            violation regions "$name has no transport register $register_name"
            continue
        }
        incr transport_count
        set box [$inst getBBox]
        set from_east [expr {$core_right - [micron [$box xMin]]}]
        set transport_worst [expr {max($transport_worst, $from_east)}]
        if {$from_east > $transport_reach} {
            violation regions [format "%s is %.1f um from the east core edge, at most %.1f" [$inst getName] $from_east $transport_reach]
        }
        set pin [$bterm getBBox]
        set to_pin [expr {abs([micron [$box xMax]] - [micron [$pin xMin]]) + abs([micron [$box yMin]] - [micron [$pin yMin]])}]
        if {$to_pin > $transport_pin_reach} {
            violation regions [format "%s is %.1f um from its pin %s, at most %.1f" [$inst getName] $to_pin $name $transport_pin_reach]
        }
    }
    if {$transport_count == 0} {
        violation regions "no transport registers"
    }

    set word_count 0
    set word_worst 0.0
    dict for {lane table} $sine_tables {
        set outputs [dict create]
        set address_xs {}
        foreach iterm [$table getITerms] {
            set pin [[$iterm getMTerm] getName]
            set box [$iterm getBBox]
            set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {[regexp {^A_DOUT\[(\d+)\]$} $pin -> bit]} {
                dict set outputs $bit [list $x [micron [$box yMin]] [micron [$box yMax]]]
            } elseif {[string match A_ADDR* $pin]} {
                lappend address_xs $x
            }
        }
        if {![dict size $outputs] || ![llength $address_xs]} {
            violation regions "[$table getName] has no data outputs or address pins"
            continue
        }
        set address_low [tcl::mathfunc::min {*}$address_xs]
        set table_box [$table getBBox]
        set pins_above [expr {[lindex [dict get $outputs 0] 1] > ([micron [$table_box yMin]] + [micron [$table_box yMax]]) / 2}]
        dict for {bit place} $outputs {
            lassign $place pin_x pin_low pin_high
            set west [expr {$pin_x < $address_low}]
            set side_xs [lmap {other other_place} $outputs {
                expr {([lindex $other_place 0] < $address_low) == $west ? [lindex $other_place 0] : [continue]}
            }]
            set low [expr {[tcl::mathfunc::min {*}$side_xs] - $word_side_margin}]
            set high [expr {[tcl::mathfunc::max {*}$side_xs] + $word_side_margin}]
            set register_name "lane\\\[$lane\\\].lane_unit.table_lookup.word\\\[$bit\\\]\$_DFF_PP0_"
            set inst [$block findInst $register_name]
            if {$inst eq "NULL"} {
                violation regions "lane $lane has no table word register for A_DOUT\[$bit\]"
                continue
            }
            incr word_count
            set box [$inst getBBox]
            set gap [expr {$pins_above ? [micron [$box yMax]] - $pin_high : $pin_low - [micron [$box yMin]]}]
            set word_worst [expr {max($word_worst, $gap)}]
            set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {$gap > $word_reach || $gap < 0} {
                violation regions [format "%s is %.1f um from the pin edge of its sine table, at most %.1f on the pins' side" [$inst getName] $gap $word_reach]
            } elseif {$x < $low || $x > $high} {
                violation regions [format "%s at x %.1f is outside the stretch %.1f to %.1f of its data outputs" [$inst getName] $x $low $high]
            }
        }
    }
    if {$word_count == 0} {
        violation regions "no table word registers"
    }
    result regions [format "%d transport registers, at most %.1f um from the east edge; %d table word registers, at most %.1f um from their pin edge" \
        $transport_count $transport_worst $word_count $word_worst]
}

# Scan chains
set scan_masters [lsort -unique [dict values $scan_flops]]
set buffer_masters {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*}

proc master_matches {inst patterns} {
    set name [[$inst getMaster] getName]
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in $::scan_masters}
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "NULL" }
    $iterm getNet
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

# Loads of a net through buffers, inverters and delay cells, as {iterm-or-bterm kind}
proc loads_of {net} {
    global buffer_masters
    set loads {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list $bterm port] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[master_matches $inst $buffer_masters]} {
                set out [output_pin $inst]
                if {$out ne "NULL"} { lappend pending [$out getNet] }
            } else {
                lappend loads [list $iterm pin]
            }
        }
    }
    return $loads
}

# The clock port behind a clock pin, through the tree's buffers and the clock gates
proc clock_port {net} {
    global buffer_masters
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[master_matches $inst $buffer_masters]} {
                set next [pin_net $inst A]
            } elseif {[master_matches $inst {*lgcp*}]} {
                set next [pin_net $inst CLK]
            }
        }
        set net $next
    }
    return ""
}

# The register, port or constant that drives a net, through buffers
proc source_of {net} {
    global buffer_masters
    for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return [list none ""] }
        if {[master_matches $driver $buffer_masters]} {
            set net [pin_net $driver A]
            continue
        }
        if {[master_matches $driver {sg13g2_tie*}]} { return [list constant [$driver getName]] }
        if {[is_scan_flop $driver] || [master_matches $driver {sg13g2_dfrbp*}]} { return [list register $driver] }
        return [list logic $driver]
    }
    return [list none ""]
}

# A register is a synchronizer's first stage when its D comes from a register of another clock
# or from a constant (a reset synchronizer), and its output feeds nothing but the D pin of one
# register of its own clock.
proc first_stage_of {inst} {
    set clock [clock_port [pin_net $inst CLK]]
    set targets {}
    foreach load [loads_of [pin_net $inst Q]] {
        lassign $load term kind
        if {$kind eq "port"} continue
        set pin [[$term getMTerm] getName]
        set target [$term getInst]
        if {$pin eq "SCD" && [is_scan_flop $target]} continue
        if {$pin ne "D" || ![is_scan_flop $target]} { return "" }
        lappend targets $target
    }
    if {[llength $targets] != 1} { return "" }
    set target [lindex $targets 0]
    if {[clock_port [pin_net $target CLK]] ne $clock} { return "" }
    lassign [source_of [pin_net $inst D]] kind source
    switch $kind {
        constant { return [$target getName] }
        register {
            if {[clock_port [pin_net $source CLK]] ne $clock} { return [$target getName] }
        }
    }
    return ""
}

set scan_insts {}
set connected 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    lappend scan_insts $inst
    if {[pin_net $inst SCD] ne "NULL"} { incr connected }
}
set before_stitching [dict get $options before_stitching]

if {![llength $scan_insts]} {
    violation chains "no scan flops ([join $scan_masters {, }]) in the design"
    result chains "no scan flops"
} elseif {$connected == 0} {
    if {$before_stitching} {
        puts [format "%-12s %-4s  %s" chains skip "not stitched, [llength $scan_insts] scan flops, the stage precedes stitching"]
    } else {
        violation chains "not stitched: no scan data input of the [llength $scan_insts] scan flops is connected"
        result chains "not stitched"
    }
} else {
    foreach port {scan_in scan_out} {
        set width [expr {[dict exists $port_width $port] ? [dict get $port_width $port] : 0}]
        if {$width != $scan_chains} {
            violation chains "$port has $width bits for $scan_chains chains"
        }
    }
    set chain_of [dict create]
    set lengths {}
    set ends {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set in_port [$block findBTerm "scan_in\[$chain\]"]
        set out_port [$block findBTerm "scan_out\[$chain\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} {
            violation chains "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
            lappend lengths 0
            continue
        }
        set net [$in_port getNet]
        set previous "scan_in\[$chain\]"
        set length 0
        set last ""
        while 1 {
            set steps {}
            if {$net ne "NULL"} {
                foreach load [loads_of $net] {
                    lassign $load term kind
                    if {$kind eq "port"} {
                        if {[string match scan_out* [$term getName]]} { lappend steps $load }
                    } elseif {[[$term getMTerm] getName] eq "SCD" && [is_scan_flop [$term getInst]]} {
                        lappend steps $load
                    }
                }
            }
            if {[llength $steps] == 0} {
                violation chains "chain $chain is broken after $previous, register $length: it reaches no scan data input and no scan_out"
                break
            }
            if {[llength $steps] > 1} {
                violation chains "chain $chain forks after $previous into [llength $steps] scan data inputs or ports"
                break
            }
            lassign [lindex $steps 0] term kind
            if {$kind eq "port"} {
                if {[$term getName] ne "scan_out\[$chain\]"} {
                    violation chains "chain $chain from scan_in\[$chain\] ends on [$term getName]"
                }
                break
            }
            set inst [$term getInst]
            if {[dict exists $chain_of $inst]} {
                violation chains "chain $chain reaches [$inst getName] again, which is on chain [dict get $chain_of $inst]"
                break
            }
            dict set chain_of $inst $chain
            incr length
            set last $inst
            set previous [$inst getName]
            set net [pin_net $inst Q]
        }
        lappend lengths $length
        if {$last ne ""} { dict set ends $chain $last }
    }

    # Every scan flop on exactly one chain, of its own clock
    set clock_count [dict create]
    foreach inst $scan_insts {
        set clock [clock_port [pin_net $inst CLK]]
        dict incr clock_count $clock
        if {![dict exists $chain_of $inst]} {
            violation chains "[$inst getName] is on no chain"
            continue
        }
        set chain [dict get $chain_of $inst]
        if {$clock eq ""} {
            violation chains "[$inst getName] on chain $chain has a clock that leads to no port"
        } elseif {![dict exists $scan_clock_chains $clock]} {
            violation chains "[$inst getName] on chain $chain is clocked by $clock, which has no chains"
        } elseif {$chain ni [dict get $scan_clock_chains $clock]} {
            violation chains "[$inst getName] is clocked by $clock but is on chain $chain, not on [join [dict get $scan_clock_chains $clock] {, }]"
        }
    }
    dict for {chain inst} $ends {
        set follower [first_stage_of $inst]
        if {$follower ne ""} {
            violation chains "chain $chain ends on [$inst getName], the first stage of a synchronizer into $follower"
        }
    }
    set domains [join [lmap {clock count} $clock_count {string cat "$count on $clock"}] {, }]
    result chains "$scan_chains chains of [join $lengths { }] registers, $domains"
}

# Routing layers
set top_layer TopMetal1
set banned_layers {TopMetal2 TopVia2}
foreach {name value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set top [lindex [split $value -] end]
    if {$top ne $top_layer} {
        violation layers "the flow's $name reach $top, expected $top_layer"
    }
}
set route_script flow/lib/route.tcl
if {[catch {set text [read [set channel [open $route_script]]]; close $channel}]} {
    fatal "cannot read $route_script"
}
foreach {match top} [regexp -all -inline -- {-top_routing_layer\s+(\S+)} $text] {
    if {$top ne $top_layer} {
        violation layers "the router's top layer in $route_script is $top, expected $top_layer"
    }
}

# Vias that touch the banned layers, from the technology and the DEF's own via list
set banned_vias [dict create]
foreach via [concat [[[ord::get_db] getTech] getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $banned_layers} {
            dict set banned_vias [$via getName] 1
        }
    }
}

# The DEF's routing, special routing and pins, read as text
set section ""
set line_number 0
set current ""
set channel [open $def_file]
while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(PINS|SPECIALNETS|NETS|COMPONENTS|VIAS|BLOCKAGES|TRACKS|GCELLGRID|REGIONS|GROUPS)\M} $line -> word]} {
        set section $word
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> word] && $word eq $section} {
        set section ""
        continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set current $name }
    if {$section eq "VIAS"} {
        foreach word [regexp -all -inline {[A-Za-z_][^\s()]*} $line] {
            if {$word in $banned_layers} { dict set banned_vias $current 1 }
        }
        continue
    }
    if {$section ni {PINS SPECIALNETS NETS}} continue
    foreach word [regexp -all -inline {[A-Za-z_][^\s()]*} $line] {
        if {$word in $banned_layers || [dict exists $banned_vias $word]} {
            violation layers "[string tolower $section] [string map {\\ {}} $current] uses $word (line $line_number)"
            break
        }
    }
}
close $channel
result layers "top routing layer $top_layer, nothing on [join $banned_layers { or }]"

set failed [llength [lsearch -all $results FAIL]]
if {$failed} {
    puts "FLOORPLAN FAIL ($failed of [llength $results] checks failed)"
    exit 1
}
puts "FLOORPLAN PASS"
