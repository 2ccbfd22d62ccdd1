# Penola-DSC repairs on the global route

# Timing on routed wire estimates
repair_design_all_nets
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas, with a margin under the ratio, since the SRAMs' LEF gives partial areas only
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_antennas -report_file $reports/5_1_grt.antenna.rpt
