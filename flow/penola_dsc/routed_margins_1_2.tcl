# Routed repair again with the speed grade's margins, at each corner on sign-off's extraction
# The margins of release 1.1 (0.35 ns of setup, a slew target of 0.85 ns) stay until the new
# layouts have measured the remaining gap between the flow's timing and sign-off's.
set_max_transition 0.85 [current_design]
unset_case_analysis $scan_enable
repair_setup_on_extracted_wires [corner_extraction slow] -setup_margin 0.35
unset_case_analysis $test_mode
repair_hold_on_extracted_wires [corner_extraction fast] -hold_margin $routed_hold_margin
set_case_analysis 0 $test_ports
