# Placed netlist, the middle step of the equivalence proof
source flow/lib/common.tcl
load_stage 3_place
write_verilog $::env(EQUIV_PLACED)
