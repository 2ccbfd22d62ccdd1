# Landing gate on the flow's last stage: legal placement, connected supplies, slack and router markers
source [file join [file dirname [info script]] common.tcl]

set options [check_options {def "" spef "" design penola_dsc reports "" pending signoff/pending}]
set failures 0

proc report_line {status text} {
    puts [format "%-5s %s" $status $text]
    if {$status eq "FAIL"} { incr ::failures }
}

# Pending rows of the project's own scripts use a key without a colon
set pending {}
set pending_file [dict get $options pending]
if {[file readable $pending_file]} {
    set channel [open $pending_file]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} { continue }
        set key [lindex [split $line] 0]
        if {[string first : $key] < 0} { lappend pending $key }
    }
    close $channel
}

proc judge {key ok text} {
    if {$ok} {
        report_line PASS $text
    } elseif {$key in $::pending} {
        report_line OPEN "$text (listed in signoff/pending as $key)"
    } else {
        report_line FAIL $text
    }
}

# Views
# Liberty goes in ahead of the DEF, so that the timer links every cell.
read_settings [dict get $options design]
foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
}
set block [read_views [dict get $options def]]

# Slew, capacitance and fanout on extracted wires at the slow corner
# The test ports' case analysis is lifted, because sign-off judges the nets behind them too.
set spef [dict get $options spef]
if {![file readable $spef]} {
    report_line FAIL "cannot read the parasitics $spef"
} else {
    set ::clock_tree_built 1
    read_sdc $sdc_file
    unset_case_analysis [get_ports {scan_en test_mode}]
    # These parasitics are nominal, and sign-off's slow corner has 1.12 times their capacitance,
    # so slew is held to the 1.0 ns limit divided by that factor.
    set_max_transition [expr {1.0 / 1.12}] [current_design]
    read_spef $spef
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    judge flow_electrical [expr {$slew + $capacitance + $fanout == 0}] \
        "pins over a limit at the slow corner: slew $slew, capacitance $capacitance, fanout $fanout"
}

# Placement and supplies
set unplaced 0
foreach instance [$block getInsts] {
    if {![$instance isPlaced]} { incr unplaced }
}
judge flow_placement [expr {$unplaced == 0}] "unplaced instances: $unplaced"

if {[catch {check_placement} message]} {
    report_line FAIL "check_placement: $message"
} else {
    report_line PASS "check_placement is clean"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        report_line FAIL "supply $net is not in one piece: $message"
    } else {
        report_line PASS "supply $net is connected"
    }
}

# The flow's final reports
set reports [dict get $options reports]
set timing_report $reports/6_final.timing.rpt
if {![file readable $timing_report]} {
    report_line FAIL "cannot read $timing_report"
} else {
    set channel [open $timing_report]
    set text [read $channel]
    close $channel
    foreach {kind key} {setup flow_setup_slack hold flow_hold_slack} {
        if {![regexp "worst $kind slack \\(\[a-z\]+ corner\\) (-?\[0-9.\]+) ns" $text -> slack]} {
            report_line FAIL "no worst $kind slack in $timing_report"
            continue
        }
        judge $key [expr {$slack >= 0.0}] "worst $kind slack $slack ns"
    }
}

set drc_report $reports/5_2_route.drc.rpt
if {![file readable $drc_report]} {
    report_line FAIL "cannot read $drc_report"
} else {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    judge flow_route_drc [expr {$markers == 0}] "router markers after detailed routing: $markers"
}

if {$failures} {
    puts "FLOW GATE FAIL ($failures)"
    exit 1
}
puts "FLOW GATE PASS"
