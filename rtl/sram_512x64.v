// Delay-buffer memory, 512 words of 64 bits

module sram_512x64 (
    input         clk,
    input         scan_en,
    input         read,
    input         write,
    input  [8:0]  address,
    input  [63:0] write_data,
    output [63:0] read_data
);

    // Keep the macro disabled during scan shift, so shift data never writes it.
    wire enable;
    assign enable = (read | write) & ~scan_en;

    RM_IHPSG13_1P_512x64_c2_bm_bist memory (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // The read data is timed as a two-cycle path to its capture register.
    // That holds only while no read follows a read in the next cycle.
    read_spacing : assert property (@(posedge clk) disable iff (scan_en) read |=> !read);

endmodule
