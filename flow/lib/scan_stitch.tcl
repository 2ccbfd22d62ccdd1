# Scan chains by location
# Registers of each clock are cut into chains of equal length. A chain runs east along one
# band of the core and comes back west along the band below it, so that its input and its
# output both sit near the test pins on the west edge. A register whose output feeds nothing
# but the D pin of one other register of its clock (the first stage of a synchronizer, for
# one) is kept just ahead of that register, so that no chain ends on it or takes its output
# elsewhere.

set block [ord::get_db_block]
set scan_masters [dict values $scan_flops]

# The clock port behind a clock pin, through clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gate [$iterm getInst]
            foreach input [$gate getITerms] {
                if {[[$input getMTerm] getName] eq "CLK"} { set next [$input getNet] }
            }
        }
        set net $next
    }
    return ""
}

proc pin_net {inst pin} {
    [$inst findITerm $pin] getNet
}

# Registers by clock, and the pairs that must stay together
set by_clock [dict create]
set follower [dict create]
set leader [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    dict lappend by_clock [clock_port [pin_net $inst CLK]] $inst
}
dict for {clock insts} $by_clock {
    set same_clock [dict create]
    foreach inst $insts {
        dict set same_clock $inst 1
    }
    foreach inst $insts {
        set data_net [pin_net $inst D]
        if {$data_net eq "NULL"} continue
        foreach iterm [$data_net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [$iterm getInst]
            if {[[$source getMaster] getName] ni $scan_masters} continue
            if {$source eq $inst || [dict exists $follower $source] || ![dict exists $same_clock $source]} continue
            set loads [lmap term [$data_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            if {[llength $loads] == 1 && [llength [$data_net getBTerms]] == 0} {
                dict set follower $source $inst
                dict set leader $inst $source
            }
        }
    }
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One unit per lone register or synchronizer pair, placed at the first register
proc units_of {insts} {
    global follower leader
    set units {}
    foreach inst $insts {
        if {[dict exists $leader $inst]} continue
        set unit [list $inst]
        set next $inst
        while {[dict exists $follower $next]} {
            set next [dict get $follower $next]
            lappend unit $next
        }
        lassign [location $inst] x y
        lappend units [list $x $y $unit]
    }
    return $units
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

# Takes a port off whatever drove it (the RTL ties scan outputs low), dropping a tie cell
# that is left with nothing to drive
proc free_output_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $net
    }
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]__scan"]
        $bterm connect $net
    }
    return $net
}

foreach clock [dict keys $by_clock] {
    if {![dict exists $scan_clock_chains $clock]} {
        error "[llength [dict get $by_clock $clock]] scan registers on clock '$clock', which has no chain"
    }
}

dict for {clock chains} $scan_clock_chains {
    if {![dict exists $by_clock $clock]} {
        error "no scan registers on clock $clock"
    }
    set units [lsort -integer -index 1 [units_of [dict get $by_clock $clock]]]
    set count [llength $chains]
    set total [llength [dict get $by_clock $clock]]
    set per_chain [expr {double($total) / $count}]
    set taken 0
    set start 0
    foreach chain $chains {
        # Units of this chain, up to its share of registers
        set members {}
        while {$start < [llength $units] && ($taken < round(($chain - [lindex $chains 0] + 1) * $per_chain) || $chain == [lindex $chains end])} {
            lappend members [lindex $units $start]
            incr taken [llength [lindex $units $start 2]]
            incr start
        }
        set half [expr {[llength $members] / 2}]
        set back [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
        set out [lsort -integer -index 0 [lrange $members $half end]]
        set order {}
        foreach unit [concat $out $back] {
            lappend order {*}[lindex $unit 2]
        }

        set net [port_net [$block findBTerm "scan_in\[$chain\]"]]
        foreach inst $order {
            connect_pin $inst SCD $net
            set net [output_net $inst]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        free_output_port $scan_out
        $scan_out connect $net
        puts "Scan: chain $chain on $clock, [llength $order] registers"
    }
}
