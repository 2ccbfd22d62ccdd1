# Hand-off views from the final database: the LEF abstract, or one corner's timing model

source flow/lib/common.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}

if {$::env(HANDOFF_VIEW) eq "lef"} {

    # LEF abstract
    # Every layer that the block uses is closed over the whole outline, so the chip routes
    # nothing through it below TopMetal2. Pins keep their own layers and shapes.
    read_db $results/6_final.odb
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef.part
    file rename -force $handoff/$design.lef.part $handoff/$design.lef

} else {

    # Liberty of this corner alone
    # With several corners in one session every model would get the slow corner's
    # clock-to-output. The kit's SRAM views have their fast corner at -55 C, not -40 C.
    set corner $::env(HANDOFF_CORNER)
    set macro_corner [string map {m40C m55C} $corner]
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
    }
    read_db $results/6_final.odb

    # Parasitics
    # The kit's extraction rules hold one RC model, so every corner reads the same extraction.
    set spef $handoff/${design}_$corner.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef.part
    read_spef $spef.part

    # Constraints
    # The functional SDC without set_driving_cell: a driving cell would add its delay to every
    # arc of the model, the clock's included, and the chip times its own drivers.
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)

    # Clock tree as the model gives it
    set clock_report $handoff/${design}_$corner.clock.rpt
    report_clock_latency -digits 3 > $clock_report
    report_clock_skew -setup -digits 3 >> $clock_report
    report_clock_skew -hold -digits 3 >> $clock_report

    # Timing model
    set model $handoff/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model.part
    file rename -force $spef.part $spef
    file rename -force $model.part $model
}
