# Penola-DSC: design, views and settings that every stage reads

set design penola_dsc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Macros
set delay_buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set sine_table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_masters [list $delay_buffer_master $sine_table_master]

# Physical views
# The platform's, which sign-off reads too, and the kit's where the platform has none
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    set lef $platform/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$master.lef
    }
    lappend cell_lefs $lef
}

# Timing views by corner
# The kit's cell library, revision 0.1.4, which sign-off's corner entries name too (library update
# 1.3), and the kit's SRAM views. Setup is repaired at the slow corner and hold at both.
set corner_libs [dict create]
dict set corner_libs slow [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
dict set corner_libs fast [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    dict lappend corner_libs slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    dict lappend corner_libs fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set rc_script $platform/setRC.tcl
set extraction_rules $platform/IHP_rcx_patterns.rules

# Constraints
# The flow times the functional mode. Shift paths are short and run at 25 MHz.
set sdc_file constraints/penola_dsc.func.sdc

# Cells the repair steps may not pick
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Scan
# Each flop of the netlist becomes the mux-D scan flop of the same drive and outputs.
set scan_flops [dict create \
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set scan_chains 16
set scan_enable_port scan_en
# Chain 15 holds every register of the APB clock, so no chain crosses between clocks.
set scan_clock_chains [dict create pclk {15} clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}]

# Layers
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# Placement
set place_density 0.60

# Clock tree
# IHP's flops and buffers allow a fanout of 8, the tree's leaves included.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.2
set hold_margin 0.1

# Variants
# A variant of the layout, such as a speed grade, keeps every setting above, changes some in a file
# of its own and may add steps at the points that the stage scripts name.
set variant_steps [dict create]
if {[info exists ::env(FLOW_VARIANT)] && $::env(FLOW_VARIANT) ne ""} {
    source flow/$design/$::env(FLOW_VARIANT).tcl
}

# Layout of release 1.2, which every design takes
source flow/$design/layout_1_2.tcl
