# Commands and options of laypnr that OpenROAD does not have. The flow's scripts call only
# these procedures for them, so another place-and-route tool needs its own version of this file.

# Core of a given number of rows and sites
proc floorplan_rows_sites {site rows sites core_space} {
    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_space
}

# Clock trees with bounded skew
# Without -max_skew the tree builder spends skew on timing.
proc clock_trees_bounded {max_skew args} {
    clock_tree_synthesis -max_skew $max_skew {*}$args
}

# Repair on extracted wires
# Repairs, routes and extracts again in rounds and undoes a round that made things worse.
# -case_ports lets repair_design check the limits of nets behind ports held by case analysis.
proc repair_on_extracted_wires {extraction_rules args} {
    repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -design_args {-case_ports} {*}$args
}

# Extraction handed straight to the timer, without a list of couplings
proc extract_for_timer {extraction_rules} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules
}
