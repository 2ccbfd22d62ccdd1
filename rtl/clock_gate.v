// Integrated clock gate, forced open by scan_en

module clock_gate (
    input  clk,
    input  enable,
    input  scan_en,
    output gated_clk
);

    sg13g2_slgcp_1 gate (
        .GATE (enable),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
