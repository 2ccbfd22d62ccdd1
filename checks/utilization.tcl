# Utilization of a DEF: standard cells without fill and decap, plus macros, over the core

source [file join [file dirname [info script]] common.tcl]

if {[catch {
    set options [check_options {def "" design penola_dsc max 65.0}]
    if {[dict get $options def] eq ""} { error "no DEF given (-def FILE)" }
    read_settings [dict get $options design]
    set block [read_views [dict get $options def]]
    set figures [utilization $block]
} message]} {
    puts "utilization: cannot run: $message"
    puts "UTILIZATION FAIL"
    exit 1
}

dict with figures {
    puts [format "utilization: %d standard cells %.0f um2, %d macros %.0f um2, core %.0f um2" \
        $cells $cell_area $macros $macro_area $core_area]
    puts [format "FIGURE utilization_pct %.2f" $percent]
    set ceiling [dict get $options max]
    if {$percent > $ceiling} {
        puts [format "utilization: %.2f%% is over the ceiling of %.1f%%" $percent $ceiling]
        puts "UTILIZATION FAIL"
        exit 1
    }
}
puts "UTILIZATION PASS"
