# Table word registers at their sine table's data outputs
# The macro's read leaves about 0.87 ns at the speed grade for wire, skew and setup, so each lane's
# 32 word registers are held in two strips, one over each group of 16 data outputs. The address,
# clock and enable pins between the groups stay free for their own hold buffers. A strip starts
# past the macro's halo, where the rows begin, and is eight rows deep.

set block [ord::get_db_block]
set strip_halo [dbu 12.0]
set strip_rows 8

set rows [$block getRows]
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

proc pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2}
}

set strips 0
foreach table [$block getInsts] {
    if {[[$table getMaster] getName] ne $sine_table_master} continue
    if {![regexp {lane\\?\[(\d+)\\?\]} [$table getName] -> lane]} {
        error "table word strips: no lane index in [$table getName]"
    }

    # Data outputs and the address pins that split them
    set outputs {}
    set address_xs {}
    foreach iterm [$table getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match {A_DOUT*} $pin]} {
            lappend outputs $iterm
        } elseif {[string match {A_ADDR*} $pin]} {
            lappend address_xs [pin_x $iterm]
        }
    }
    if {[llength $outputs] == 0 || [llength $address_xs] == 0} {
        error "table word strips: no data outputs or address pins on [$table getName]"
    }
    set address_low [tcl::mathfunc::min {*}$address_xs]
    set address_high [tcl::mathfunc::max {*}$address_xs]

    # Pin edge: every pin of the macro lies on one edge, the one nearer its pins
    set box [$table getBBox]
    set pin_y [[[lindex $outputs 0] getBBox] yMin]
    set above [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])}]
    if {$above} {
        set y0 [expr {[$box yMax] + $strip_halo}]
        set y1 [expr {$y0 + $strip_rows * $row_height}]
    } else {
        set y1 [expr {[$box yMin] - $strip_halo}]
        set y0 [expr {$y1 - $strip_rows * $row_height}]
    }

    foreach side {west east} {
        set members {}
        set xs {}
        foreach iterm $outputs {
            set x [pin_x $iterm]
            if {($side eq "west") != ($x < $address_low)} continue
            if {$side eq "east" && $x <= $address_high} continue
            lappend xs $x
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {[string match {*table_lookup.word*} [$inst getName]] && [$sink isInputSignal]} {
                    lappend members $inst
                }
            }
        }
        if {[llength $members] == 0} {
            error "table word strips: no word registers at the $side data outputs of lane $lane"
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set region [odb::dbRegion_create $block "table_word_${lane}_$side"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region "table_word_${lane}_$side"]
        foreach inst [lsort -unique $members] {
            $group addInst $inst
        }
        incr strips
        puts [format "table word strip: lane %s %s, %d registers in %.1f x %.1f um from (%.1f, %.1f)" \
            $lane $side [llength [lsort -unique $members]] [micron [expr {$x1 - $x0}]] \
            [micron [expr {$y1 - $y0}]] [micron $x0] [micron $y0]]
    }
}
if {$strips == 0} { error "table word strips: no sine tables" }
