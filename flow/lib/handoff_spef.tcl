# Nominal parasitics of the routed DEF, extracted the way sign-off extracts them

source flow/lib/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $::env(HANDOFF_DIR)/$design.def

# The cuts take their resistance from the technology LEF, since the rules hold none.
set spef $::env(HANDOFF_SPEF)
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.part
file rename -force $spef.part $spef
