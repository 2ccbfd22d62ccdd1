# One corner's timing model timed in place of the block, under that corner's hand-off constraints

source flow/lib/common.tcl
source flow/lib/handoff_common.tcl

read_physical_views
read_lef $handoff/$design.lef

# The cell library only gives the ports' driver, and the model the rest.
read_liberty [lindex $liberty_files 0]
read_liberty $handoff/${design}_$corner.lib
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${design}_top
read_sdc $::env(HANDOFF_SDC)

set slacks_file $::env(HANDOFF_SLACKS)
set slacks [open $slacks_file.part w]
dict for {port values} [port_slacks] {
    puts $slacks [list slack $port {*}$values]
}
close $slacks
file rename -force $slacks_file.part $slacks_file
