# Core reset tree: buffers sized again on their loads once the clock tree is in
# The tree is built on the first placement, and legalization and the clock tree then move some of
# its registers apart. Its nets are kept from repair, so each buffer is sized here again with the
# rule that built it: drive resistance times the star-wire load under 0.3 ns at the leaves and
# 0.1 ns above them.

set block [ord::get_db_block]
set leaf_drive_limit 0.3
set drive_limit 0.1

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
if {![llength $buffer_cells]} { error "reset tree sizes: no usable sg13g2_buf_* cell in $library" }
set wire_capacitance [expr {[rsz::wire_signal_capacitance slow] * 1e6}]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each tree buffer against its loads as they are placed now
set resized 0
set tree_buffers 0
foreach inst [$block getInsts] {
    if {![string match reset_tree_* [$inst getName]] || ![$inst isDoNotTouch]} continue
    incr tree_buffers
    lassign [center $inst] x y
    set capacitance 0.0
    set wire 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [center [$iterm getInst]] load_x load_y
        set wire [expr {$wire + abs($load_x - $x) + abs($load_y - $y)}]
        set master_name [[[$iterm getInst] getMaster] getName]
        set capacitance [expr {$capacitance + [get_property [get_lib_pins $library/$master_name/[[$iterm getMTerm] getName]] capacitance]}]
    }
    set capacitance [expr {$capacitance + [micron $wire] * $wire_capacitance}]
    set limit [expr {[string match *_level1_* [$inst getName]] ? $leaf_drive_limit : $drive_limit}]
    set cell [lindex $buffer_cells end 0]
    foreach candidate $buffer_cells {
        lassign $candidate name resistance
        if {$resistance * $capacitance <= $limit} {
            set cell $name
            break
        }
    }
    if {$cell eq [[$inst getMaster] getName]} continue
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $cell]
    $inst setDoNotTouch 1
    incr resized
}
if {!$tree_buffers} { error "reset tree sizes: no tree buffers in the design" }
puts "Reset tree: $resized of $tree_buffers buffers sized again on their placed loads"
