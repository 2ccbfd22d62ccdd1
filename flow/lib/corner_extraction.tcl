# Extraction of routed wires as sign-off reads them at each corner
# Sign-off takes wire resistance from the technology LEF and times the slow corner at 1.12 times
# the rules' capacitance and the fast corner at 0.88 times (run r12). The rules are nominal, so each
# corner gets a copy in the build folder with its capacitance scaled and its resistance as it is.
set corner_capacitance_scales {slow 1.12 fast 0.88}

proc corner_rules_file {corner} {
    global extraction_rules results corner_capacitance_scales
    set scale [dict get $corner_capacitance_scales $corner]
    file mkdir $results/rules
    set file $results/rules/$corner.rules

    # Rows of a table are distance, coupling, fringe and resistance. Resistance tables keep their
    # rows, and -lef_res replaces them in any case.
    set in [open $extraction_rules]
    set out [open $file.part w]
    set resistance_table 0
    set scaled 0
    while {[gets $in line] >= 0} {
        if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
            set resistance_table [expr {$kind eq "RESOVER"}]
        }
        set fields [regexp -all -inline {\S+} $line]
        if {!$resistance_table && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]
                && [string is double -strict [lindex $fields 3]]} {
            lassign $fields distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
            incr scaled
        }
        puts $out $line
    }
    close $in
    close $out
    if {$scaled == 0} {
        error "corner extraction: no capacitance rows in $extraction_rules"
    }
    file rename -force $file.part $file
    return $file
}

# Options of every extraction at one corner
proc corner_extraction {corner} {
    list -ext_model_file [corner_rules_file $corner] -lef_res
}
