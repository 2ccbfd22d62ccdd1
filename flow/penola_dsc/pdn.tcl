# Penola-DSC power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails follow the rows. TopMetal1 straps run north to south over the whole core, SRAMs
# included, and are the block's supply pins; TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The macros' VDD!, VDDARRAY! and VSS! pins run north to south on Metal4. Metal5 straps cross
# them east to west over each macro and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -voltage_domains CORE -cells {RM_IHPSG13_1P_.*}
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -pitch 19.2 -offset 4.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
