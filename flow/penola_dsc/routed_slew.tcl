# Routed slew repaired again with more margin
# The first sign-off of the grade measured 1.027 ns at eight inputs of one register's output net,
# which runs round lane 7's delay buffer, where the route stage's repair had aimed at 1.0 / 1.12
# on its own extraction (run s08). The repair runs again with 0.85 ns as the limit.
set_max_transition 0.85 [current_design]
unset_case_analysis $test_ports
repair_routed_timing -extract_args [list -ext_model_file $extraction_rules] -design_args {-case_ports} -hold_margin 0.03
set_case_analysis 0 $test_ports
