# gatesyn script: one flat netlist of the top at the slow corner
# Words: top, result folder, SDC, then the RTL files. Run from the project's root.
lassign $argv top results sdc
set sources [lrange $argv 3 end]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Libraries, macros last since the first sets the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Physical views as the layout reads them: the platform's, else the kit's
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef -tech $platform/sg13g2_tech.lef
read_lef -library $platform/sg13g2_stdcell.lef
foreach macro $macros {
    set lef $platform/$macro.lef
    if {![file exists $lef]} {
        set lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_lef -library $lef
}

# Cells
# Scan flops come in after the floorplan, and the only clock gates are the instantiated ones.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Sign-off pairs registers by name with the RTL, so none may be joined, dropped or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$sources
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $results/synth_stages
report_results
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
write_register_record $results/synth_registers.tsv
write_netlist $results/1_synth.v
