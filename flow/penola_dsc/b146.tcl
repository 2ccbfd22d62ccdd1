# Speed grade B146: revision B with clk at 146.29 MHz, on revision A's floorplan, grid and stages

set sdc_file constraints/penola_dsc_b146.func.sdc
