# Speed grade B146: revision B with clk at 146.29 MHz, on revision A's floorplan, grid and stages

set sdc_file constraints/penola_dsc_b146.func.sdc

# The core reset's release as a balanced tree, built before electrical repair
dict lappend variant_steps placed flow/penola_dsc/reset_tree.tcl

# Its buffers sized again once legalization and the clock tree have moved its registers
dict lappend variant_steps clocked flow/penola_dsc/reset_tree_sizes.tcl

# No second routed repair: the grade's routed margins of release 1.1 (0.35 ns of setup and a slew
# target of 0.85 ns) covered the old extraction's gap. On sign-off's extraction the flow read the
# grade's worst setup 0.046 ns under sign-off's (run r13), so it takes revision A's margins.

# Lane 7's band north of its delay buffer kept for the input stage
dict lappend variant_steps placing flow/penola_dsc/lane7_north_band.tcl
