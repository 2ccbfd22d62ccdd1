# Netlist of a saved stage, from its DEF, for the simulations ahead of the final netlist

source [file join [file dirname [info script]] common.tcl]

if {[catch {
    set options [check_options {def "" out "" design penola_dsc}]
    if {[dict get $options def] eq "" || [dict get $options out] eq ""} { error "needs -def FILE and -out FILE" }
    read_settings [dict get $options design]
    read_views [dict get $options def]
    write_verilog [dict get $options out]
} message]} {
    puts "write_netlist: $message"
    exit 1
}
