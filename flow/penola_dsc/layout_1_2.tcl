# Layout of release 1.2: routed repairs at each corner on sign-off's extraction, the transport at
# the east edge, table words at their macros, and lane 7's north band kept for its input stage

source flow/lib/corner_extraction.tcl

# Cell timing as sign-off reads it
# Sign-off reads the platform's copy of the cell library, whose revision is about 5% faster at the
# slow corner than the kit's, which read 0.34 ns of setup below sign-off's on revision A's first
# layout (run r13). The SRAMs keep the kit's views, which differ from the platform's copies only in
# the unit of one capacitance limit.
# Library update 1.3 returns to the kit's revision 0.1.4 with CELL_LIBRARY=kit, which sign-off's
# corner entries then name too.
if {[cell_library] eq "platform"} {
    foreach corner {slow fast} {
        set libs [dict get $corner_libs $corner]
        dict set corner_libs $corner [lreplace $libs 0 0 $platform/lib/[file tail [lindex $libs 0]]]
    }
}

# Routed slew target
# Sign-off's scale is now in the extraction, so the 1.12 that the target held is gone from it. The
# old target stays as a margin for the spread of resistance net by net, and sign-off read the worst
# slew 0.04 to 0.05 ns under it (run r13).
set routed_max_transition [expr {1.0 / 1.12}]
set routed_hold_margin 0.03

# Area given back by the last routed setup repair, where setup is well over its target, down to
# 0.1 ns, twice the gap that the flow's timing may keep from sign-off's. Revision A's cells have
# about 0.016 mm2 of room under the outline's 60%.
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
