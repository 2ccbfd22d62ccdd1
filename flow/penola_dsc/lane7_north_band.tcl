# Lane 7's north band kept for its input stage
# Every pin of a delay buffer lies on its south edge. Lane 7's buffer is the lower row's end macro,
# flush with the core's east edge, and lane 6's buffer in the upper row closes the band north of
# it to the west, so the band is open only through the channel between the two rows. The lane's
# sample inputs enter on the core's north edge above it; everything else of the lane, and every
# pin of its buffer, lies south. In the grade's first layout the placer filled the band with 2,800
# cells of the lane's write and read sides (62 of 64 capture registers, 43 reader registers), so
# 205 nets ran over 0.5 mm round both macros, and one of them read 1.027 ns of slew at sign-off
# (run s08). A placement blockage now covers the band, all but a strip along the north edge for
# the port buffers and the first registers of the sample inputs, so only those 17 inputs cross.

set block [ord::get_db_block]
# Names keep the netlist's escaped brackets
set lane7 [$block findInst {lane\[7\].lane_unit.delay.buffer.memory.memory}]
set lane6 [$block findInst {lane\[6\].lane_unit.delay.buffer.memory.memory}]
if {$lane7 eq "NULL" || $lane6 eq "NULL"} { error "lane 7 band: delay buffers of lanes 6 and 7 not found" }
set core [$block getCoreArea]
# The floorplan's halo round the macros, and the strip left for the input stage (eight rows)
set halo [dbu 12.0]
set strip [dbu 30.24]

# East of lane 6's buffer and its halo, which keeps the channel under lane 6's pins open, and from
# lane 7's buffer and its halo up to the strip
set x0 [expr {[[$lane6 getBBox] xMax] + $halo}]
set x1 [$core xMax]
set y0 [expr {[[$lane7 getBBox] yMax] + $halo}]
set y1 [expr {[$core yMax] - $strip}]
if {$x0 >= $x1 || $y0 >= $y1} { error "lane 7 band: the floorplan leaves no band north of lane 7's buffer" }
create_blockage -region [list [micron $x0] [micron $y0] [micron $x1] [micron $y1]]
puts [format "lane 7 band: placement blockage %.1f x %.1f um from (%.1f, %.1f)" \
    [micron [expr {$x1 - $x0}]] [micron [expr {$y1 - $y0}]] [micron $x0] [micron $y0]]
