// Two scan chains: chain 0 of three registers on clk, chain 1 of two on pclk through an inverter
module penola_dsc (clk, pclk, rst_n, presetn, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low, high, s0, s1, s2, s2b, t0, t0n, t1, enable_b, sram_enable;
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_buf_1 scan_buffer (.A(scan_in[0]), .X(s0));
  sg13g2_sdfrbpq_1 chain0_a (.Q(s1), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(s0), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_b (.Q(s2), .CLK(clk), .D(s1), .RESET_B(rst_n), .SCD(s1), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_c (.Q(scan_out[0]), .CLK(clk), .D(low), .RESET_B(rst_n), .SCD(s2), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain1_a (.Q(t0), .CLK(pclk), .D(low), .RESET_B(presetn), .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_inv_1 scan_inverter (.A(t0), .Y(t0n));
  sg13g2_sdfrbpq_1 chain1_b (.Q(scan_out[1]), .CLK(pclk), .D(low), .RESET_B(presetn), .SCD(t0n), .SCE(scan_en));
  sg13g2_inv_1 enable_inverter (.A(scan_en), .Y(enable_b));
  sg13g2_nand2_1 enable_gate (.A(enable_b), .B(low), .Y(sram_enable));
  RM_IHPSG13_1P_256x32_c2_bm_bist \lane[0].u_lane.u_sine_table.u_macro  (.A_CLK(clk), .A_MEN(sram_enable), .A_WEN(low), .A_REN(high),
    .A_ADDR({low, low, low, low, low, low, low, low}), .A_DIN({32{low}}), .A_DLY(high), .A_BM({32{high}}),
    .A_BIST_CLK(low), .A_BIST_EN(low), .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low),
    .A_BIST_ADDR({8{low}}), .A_BIST_DIN({32{low}}), .A_BIST_BM({32{low}}));
endmodule
