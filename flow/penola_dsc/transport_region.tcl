# Transport registers at the east end of the SRAM-free band
# The rotated spectra leave on the east edge, so the transport registers (rotated_data,
# rotated_valid and rotated_first of every lane) are held in a region beside those pins. The long
# wire from a lane's rotator then lies in a full cycle between registers instead of the output
# budget. The region is 150 x 300 um, which holds the 272 scan flops with their output buffers at
# under half density. It is centred on the pins, and kept clear of the pins of lane 7's macros
# above and below it and of the table word strips over the sine table.

set block [ord::get_db_block]
set core [$block getCoreArea]
set transport_width [dbu 150.0]
set transport_height [dbu 300.0]
set transport_clearance [dbu 60.0]

# Pins of the rotated spectra
set pin_ys {}
foreach bterm [$block getBTerms] {
    if {![string match rotated_* [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
if {[llength $pin_ys] == 0} { error "transport region: no rotated_* pins" }
set pin_middle [expr {round(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0)}]

# Macros whose pin edge faces the band at the east end: the highest macro below the middle of
# the pins and the lowest one above it, among those that reach the region's stretch of x
set x1 [$core xMax]
set x0 [expr {$x1 - $transport_width}]
set floor [$core yMin]
set ceiling [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    if {[$box yMax] <= $pin_middle} {
        set floor [expr {max($floor, [$box yMax])}]
    } elseif {[$box yMin] >= $pin_middle} {
        set ceiling [expr {min($ceiling, [$box yMin])}]
    }
}
set low [expr {$floor + $transport_clearance}]
set high [expr {$ceiling - $transport_clearance}]
if {$high - $low < $transport_height} {
    error "transport region: only [micron [expr {$high - $low}]] um between the macros at the east end"
}
set y0 [expr {max($low, min($pin_middle - $transport_height / 2, $high - $transport_height))}]
set y1 [expr {$y0 + $transport_height}]

# Rows are 3.78 um high: the region takes whole rows
set rows [$block getRows]
set row_y [lsort -integer -unique [lmap row $rows {[$row getBBox] yMin}]]
set y0 [lindex $row_y [lsearch -bisect -integer $row_y $y0]]
set y1 [lindex $row_y [lsearch -bisect -integer $row_y $y1]]

set region [odb::dbRegion_create $block transport]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region transport]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^transport\.rotated_(data|valid|first)\\?\[} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} { error "transport region: no transport registers" }
puts [format "transport region: %d registers in %.1f x %.1f um from (%.1f, %.1f)" $members \
    [micron [expr {$x1 - $x0}]] [micron [expr {$y1 - $y0}]] [micron $x0] [micron $y0]]
