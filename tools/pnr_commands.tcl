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

# Extraction handed straight to the timer, without a list of couplings
# Further options, such as -lef_res, go to the extraction.
proc extract_for_timer {extraction_rules args} {
    extract_parasitics -for_timing -ext_model_file $extraction_rules {*}$args
}

# Setup and slew repair on extracted wires, hold left as it is
# Repairs, routes and extracts again in rounds and undoes a round that made things worse.
# extract_options go to every extraction of the rounds, such as a corner's rules file and -lef_res.
# -case_ports lets repair_design check the limits of nets behind ports held by case analysis.
proc repair_setup_on_extracted_wires {extract_options args} {
    repair_routed_timing -extract_args $extract_options -design_args {-case_ports} -skip_hold {*}$args
}

# Hold repair on extracted wires, slew, capacitance and setup left as they are
# A setup target far below zero keeps setup out of these rounds, which may time paths that the
# setup repair leaves out.
proc repair_hold_on_extracted_wires {extract_options args} {
    repair_routed_timing -extract_args $extract_options -skip_design -setup_margin -100 {*}$args
}
