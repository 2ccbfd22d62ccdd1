# Layout of release 1.2: routed repairs at each corner on sign-off's extraction, the transport at
# the east edge, table words at their macros, and lane 7's north band kept for its input stage

source flow/lib/corner_extraction.tcl

# Routed slew target
# Sign-off's scale is now in the extraction, so the 1.12 that the target held is gone from it. The
# old target stays as a margin for the spread of resistance net by net. Sign-off read the worst
# slew 0.04 to 0.05 ns under it on the platform's cells (run r13), and 0.02 to 0.04 ns under it on
# the kit's revision 0.1.4 (run r14).
set routed_max_transition [expr {1.0 / 1.12}]
# Hold margin at both corners after routing. Stage 5_3_eco holds every endpoint to it on sign-off's
# own parasitics too, because the flow read hold at the fast corner up to 0.02 ns above sign-off on
# revision 0.1.4 (run r14).
set routed_hold_margin 0.03

# Area given back by the last routed setup repair, where setup is well over its target, down to
# 0.1 ns. The flow read setup 0.03 to 0.09 ns under sign-off on revision 0.1.4 (run r14), so the
# recovered layouts keep more than 0.1 ns at sign-off. Revision A's cells have about 0.017 mm2 of
# room under the outline's 60% (2.042 mm2 of 2.059 mm2).
set routed_recovery {-recover -setup_margin 0.1}

# The core reset's release as a balanced tree, as in the speed grade. With the transport
# registers at the east end, the repair buffers that carried the release of revisions A and B
# strung 40 buffers deep, and recovery read +0.05 ns on the new extraction.
foreach {point step} {placed flow/penola_dsc/reset_tree.tcl clocked flow/penola_dsc/reset_tree_sizes.tcl} {
    if {![dict exists $variant_steps $point] || [lsearch [dict get $variant_steps $point] $step] < 0} {
        dict lappend variant_steps $point $step
    }
}

dict lappend variant_steps placing flow/penola_dsc/transport_region.tcl
dict lappend variant_steps placing flow/penola_dsc/table_word_strips.tcl
if {[lsearch [dict get $variant_steps placing] flow/penola_dsc/lane7_north_band.tcl] < 0} {
    dict lappend variant_steps placing flow/penola_dsc/lane7_north_band.tcl
}
