// One lane's control outputs and an APB slave that answers every access in one wait state
module penola_dsc (clk, pclk, rst_n, presetn, apb_addr, apb_sel, apb_enable, apb_write, apb_wdata,
    apb_rdata, apb_ready, apb_slverr, frame_valid, frame_start, frame_replay, rotated_valid, rotated_first);
  input clk;
  input pclk;
  input rst_n;
  input presetn;
  input [15:0] apb_addr;
  input apb_sel;
  input apb_enable;
  input apb_write;
  input [31:0] apb_wdata;
  output [31:0] apb_rdata;
  output apb_ready;
  output apb_slverr;
  output frame_valid;
  output frame_start;
  output frame_replay;
  output rotated_valid;
  output rotated_first;
  wire low, high, access, not_ready, start;
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  assign apb_rdata = {32{low}};
  sg13g2_dfrbpq_1 frame_valid_reg (.Q(frame_valid), .CLK(clk), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 frame_start_reg (.Q(frame_start), .CLK(clk), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 frame_replay_reg (.Q(frame_replay), .CLK(clk), .D(frame_replay), .RESET_B(high));
  sg13g2_dfrbpq_1 rotated_valid_reg (.Q(rotated_valid), .CLK(clk), .D(low), .RESET_B(rst_n));
  sg13g2_dfrbpq_1 rotated_first_reg (.Q(rotated_first), .CLK(clk), .D(low), .RESET_B(rst_n));
  sg13g2_inv_1 ready_inverter (.A(apb_ready), .Y(not_ready));
  sg13g2_and3_1 access_gate (.A(apb_sel), .B(apb_enable), .C(not_ready), .X(access));
  sg13g2_dfrbpq_1 apb_ready_reg (.Q(apb_ready), .CLK(pclk), .D(access), .RESET_B(presetn));
  sg13g2_dfrbpq_1 apb_slverr_reg (.Q(apb_slverr), .CLK(pclk), .D(low), .RESET_B(presetn));
endmodule
