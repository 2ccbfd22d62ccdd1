# Shared steps of the layout checks

# OpenROAD passes no arguments to its script, so the options come in CHECK_ARGS.
proc check_options {defaults} {
    set options $defaults
    set words [expr {[info exists ::env(CHECK_ARGS)] ? $::env(CHECK_ARGS) : ""}]
    while {[llength $words]} {
        set words [lassign $words word]
        set key [string trimleft $word -]
        if {![dict exists $defaults $key]} {
            error "unknown option $word (options: [join [lmap name [dict keys $defaults] {string cat - $name}] {, }])"
        }
        if {[string is boolean -strict [dict get $defaults $key]]} {
            dict set options $key 1
        } else {
            if {![llength $words]} { error "option $word needs a value" }
            set words [lassign $words value]
            dict set options $key $value
        }
    }
    return $options
}

# The flow's settings of the design, which name the views, masters, layers and scan plan
proc read_settings {design} {
    set setup flow/$design/setup.tcl
    if {![file readable $setup]} { error "cannot read the flow settings $setup" }
    if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) "" }
    uplevel #0 [list source $setup]
}

proc read_views {def} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        if {![file readable $lef]} { error "cannot read LEF $lef" }
        read_lef $lef
    }
    if {![file readable $def]} { error "cannot read DEF $def" }
    read_def $def
    set block [ord::get_db_block]
    if {$block eq "NULL" || $block eq ""} { error "no design in $def" }
    return $block
}

proc um {block value} {
    expr {$value / double([$block getDbUnitsPerMicron])}
}

# Cells that hold no logic: fill, decap and well taps
proc is_filler {master} {
    set name [$master getName]
    expr {[string match *fill* $name] || [string match *decap* $name]
          || [$master getType] in {CORE_SPACER CORE_WELLTAP}}
}

# Standard cells without fill, decap and taps, plus macros, over the core area
proc utilization {block} {
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_filler $master]} continue
        set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    if {$core_area <= 0} { error "the design has no core area (no rows)" }
    dict create cells $cells cell_area $cell_area macros $macros macro_area $macro_area \
        core_area $core_area percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
}
