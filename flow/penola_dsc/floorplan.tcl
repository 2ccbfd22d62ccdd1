# Penola-DSC floorplan: a strip of lane columns, delay buffers north, sine tables south

# Outline
# Fixed at RTL freeze from the measured final area, and kept by revision B. The routed
# revision A holds 2.047 mm2 of cells and 1.597 mm2 of SRAM, so 60% asks for 6.07 mm2 of core
# at 4.5 to 1. The core is 10,904 sites of 0.48 um by 308 rows of 3.78 um, 5,233.9 x 1,164.2 um.
set core_sites 10904
set core_rows 308
set core_space {11.34 11.34 10.08 10.08}
floorplan_rows_sites CoreSite $core_rows $core_sites $core_space

# Tracks
# Metal1 to Metal5 on the cells' own grid, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_right [micron [$core xMax]]
set core_bottom [micron [$core yMin]]
set core_top [micron [$core yMax]]

# Lanes
# Each macro's lane is the index of the generate loop in its instance name.
proc lane_macros {master} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} {
            error "no lane index in [$inst getName]"
        }
        dict set found $lane $inst
    }
    return $found
}
set delay_buffers [lane_macros $delay_buffer_master]
set sine_tables [lane_macros $sine_table_master]
set lanes [dict size $delay_buffers]
if {[dict size $sine_tables] != $lanes} {
    error "$lanes delay buffers but [dict size $sine_tables] sine tables"
}
set column [expr {($core_right - $core_left) / $lanes}]
puts "Floorplan: $lanes lanes in columns of [format %.1f $column] um"

# Macro rows
# Macros sit on the row grid, which is also a multiple of the 0.42 um track pitch. The halo is
# kept free of rows; the channel between the two delay-buffer rows carries the pins of the
# upper row to their logic.
set macro_halo 12.0
set delay_buffer_channel 64.26
set row_height 3.78
set site_width 0.48

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc place_lane_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

# Delay buffers: two staggered rows at the north edge, pins (bottom edge in R0) facing south.
# A macro is wider than its column, so each is centred on its column, the end lanes pulled in
# to the core edges, and even and odd lanes take turns between the rows.
set master [[dict get $delay_buffers 0] getMaster]
set buffer_width [micron [$master getWidth]]
set buffer_height [micron [$master getHeight]]
set upper_row_y [snap [expr {$core_top - $macro_halo - $buffer_height}] $row_height]
set upper_row_y [expr {$upper_row_y + $buffer_height > $core_top - $macro_halo ? $upper_row_y - $row_height : $upper_row_y}]
set lower_row_y [snap [expr {$upper_row_y - $delay_buffer_channel - $buffer_height}] $row_height]
dict for {lane inst} $delay_buffers {
    set x [snap [expr {$core_left + ($lane + 0.5) * $column - $buffer_width / 2}] $site_width]
    set x [expr {max($core_left, min($x, $core_right - $buffer_width))}]
    set y [expr {$lane % 2 == 0 ? $upper_row_y : $lower_row_y}]
    place_lane_macro $inst $x $y R0
}

# Sine tables: one row at the south edge, one centred in each column, mirrored so that their
# pins face north to the rotator.
set master [[dict get $sine_tables 0] getMaster]
set table_width [micron [$master getWidth]]
set table_height [micron [$master getHeight]]
set table_row_y [snap [expr {$core_bottom + $macro_halo}] $row_height]
set table_row_y [expr {$table_row_y < $core_bottom + $macro_halo ? $table_row_y + $row_height : $table_row_y}]
dict for {lane inst} $sine_tables {
    set x [expr {$core_left + ($lane + 0.5) * $column - $table_width / 2}]
    place_lane_macro $inst [snap $x $site_width] $table_row_y MX
}

# Band free of SRAMs between the sine tables and the lower delay-buffer row. It carries the
# rotated spectra east, the register bus and the frame-timer broadcast.
set band_bottom [expr {$table_row_y + $table_height + $macro_halo}]
set band_top [expr {$lower_row_y - $macro_halo}]
puts [format "Floorplan: SRAM-free band from y %.1f to %.1f um, %.1f um high" $band_bottom $band_top [expr {$band_top - $band_bottom}]]

# Rows
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Every signal port is placed by its name and bus index, lane n in its own column, so the pins
# stay where they are when the logic changes.
set die [$block getDieArea]
set die_right [micron [$die xMax]]
set die_top [micron [$die yMax]]
set pin_margin 6.0
set vertical_pin_layer Metal2
set horizontal_pin_layer Metal3

proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        regexp {^([^\[]+)} $name -> base
        if {[string match $pattern $base]} {
            lappend bits $name
        }
    }
    return [lsort -dictionary $bits]
}

proc bit_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# Bits of a per-lane bus that belong to one lane
proc lane_bits {pattern lane lanes} {
    set bits {}
    foreach base [lsort -unique [lmap name [port_bits $pattern] {regsub {\[\d+\]$} $name {}}]] {
        set bus [port_bits $base]
        set width [expr {[llength $bus] / $lanes}]
        foreach name $bus {
            if {[bit_index $name] / $width == $lane} {
                lappend bits $name
            }
        }
    }
    return $bits
}

# Spreads pins evenly over one stretch of an edge
proc place_edge_pins {names edge from to} {
    global die_right die_top vertical_pin_layer horizontal_pin_layer placed_pins
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            north { set location [list $position $die_top]; set layer $vertical_pin_layer }
            south { set location [list $position 0.0]; set layer $vertical_pin_layer }
            east { set location [list $die_right $position]; set layer $horizontal_pin_layer }
            west { set location [list 0.0 $position]; set layer $horizontal_pin_layer }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed_pins $name
        set position [expr {$position + $step}]
    }
}
set placed_pins {}

# North: samples in the lane's column
for {set lane 0} {$lane < $lanes} {incr lane} {
    set left [expr {$core_left + $lane * $column + $pin_margin}]
    set right [expr {$core_left + ($lane + 1) * $column - $pin_margin}]
    place_edge_pins [lane_bits sample_* $lane $lanes] north $left $right
}

# South: frames west of the lane's sine table, spectra east of it, clk in the middle
for {set lane 0} {$lane < $lanes} {incr lane} {
    set left [expr {$core_left + $lane * $column + $pin_margin}]
    set right [expr {$core_left + ($lane + 1) * $column - $pin_margin}]
    set table [dict get $sine_tables $lane]
    set table_left [micron [[$table getBBox] xMin]]
    set table_right [micron [[$table getBBox] xMax]]
    place_edge_pins [lane_bits frame_* $lane $lanes] south $left [expr {$table_left - $macro_halo}]
    place_edge_pins [lane_bits spectrum_* $lane $lanes] south [expr {$table_right + $macro_halo}] $right
}
place_pin -pin_name clk -layer $vertical_pin_layer -location [list [expr {$die_right / 2}] 0.0] -force_to_die_boundary
lappend placed_pins clk

# East: rotated spectra in lane order from the south, within the SRAM-free band
set east_from [expr {$core_bottom + $pin_margin}]
set east_step [expr {($band_top - $east_from) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set from [expr {$east_from + $lane * $east_step}]
    place_edge_pins [lane_bits rotated_* $lane $lanes] east $from [expr {$from + $east_step}]
}

# West: APB, epoch, clocks, resets and test, below lane 0's delay buffer
set west_ports [concat pclk presetn [port_bits apb_*] epoch rst_n scan_en test_mode [port_bits scan_in] [port_bits scan_out]]
place_edge_pins $west_ports west [expr {$core_bottom + $pin_margin}] [expr {$upper_row_y - $macro_halo}]

# Every signal port must have been placed above
set missed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_pins} {
        lappend missed [$bterm getName]
    }
}
if {[llength $missed]} {
    error "ports without a place: [lrange $missed 0 20]"
}
puts "Floorplan: [llength $placed_pins] pins placed"

# Core reset synchronizer
# Its release reaches every register of the strip in one cycle. From the middle of the SRAM-free
# band no register is more than half the strip away, where the west end left 5.4 mm of wire and
# reset recovery to the east lanes short at placement.
set reset_x [snap [expr {($core_left + $core_right) / 2}] $site_width]
set reset_row_y [expr {$core_bottom + [snap [expr {($band_bottom + $band_top) / 2 - $core_bottom}] $row_height]}]
set reset_cells 0
foreach inst [$block getInsts] {
    if {![string match {clk_reset.*} [$inst getName]]} continue
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == [dbu $reset_row_y]} {
            $inst setOrient [$row getOrient]
        }
    }
    $inst setLocation [dbu $reset_x] [dbu $reset_row_y]
    $inst setPlacementStatus FIRM
    set reset_x [expr {$reset_x + [micron [[$inst getMaster] getWidth]]}]
    incr reset_cells
}
if {$reset_cells == 0} {
    error "no core reset synchronizer (clk_reset.*) to place"
}
puts [format "Floorplan: %d core reset synchronizer cells at x %.1f, y %.1f um" $reset_cells $reset_x $reset_row_y]
