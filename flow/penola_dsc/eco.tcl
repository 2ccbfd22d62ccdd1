# Penola-DSC repairs on the global route

# Timing on routed wire estimates
# The test ports leave case analysis here too, so scan_en's tree is repaired. A fifth of the slew
# limit is kept back, because a long scan_en branch read 1.14 ns on extracted wires after it met
# the limit on the global route's estimate (run r06).
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 20
set_case_analysis 0 $test_ports
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas, with a margin under the ratio, since the SRAMs' LEF gives partial areas only
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_antennas -report_file $reports/5_1_grt.antenna.rpt
