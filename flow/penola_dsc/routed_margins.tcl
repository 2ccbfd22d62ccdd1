# Routed repair again with margins for sign-off's slow corner
# The route stage repairs on its own nominal extraction, while sign-off's slow corner has 1.12
# times the capacitance and about twice the flow's wire resistance on long nets (run r12). On long
# nets driven by small cells that costs more than the stage's margins hold. The first sign-off of the grade measured 1.027 ns of slew on one net that the
# flow read at 0.75 ns (run s08), and after lane 7's band was kept clear, a register read path
# through the bridge met setup by 0.112 ns on the flow's timing and missed by 0.198 ns at sign-off
# (run r12). The repair runs again with 0.85 ns as the slew limit and 0.35 ns of setup margin.
set_max_transition 0.85 [current_design]
unset_case_analysis $test_ports
repair_on_extracted_wires $extraction_rules -setup_margin 0.35 -hold_margin 0.03
set_case_analysis 0 $test_ports
