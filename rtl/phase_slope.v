// Channel phase of a spectrum, acc(c) = c * slope mod 2^32.
module phase_slope (
    input         clk,
    input         sync_rst_n,
    input         channel_take,
    input         channel_first,
    input  [31:0] head_value,
    output [9:0]  phase_index
);

    reg [31:0] slope;
    reg [31:0] phase_next;

    // Channel 0 has phase 0, so the accumulator always holds the next channel's phase
    assign phase_index = channel_first ? 10'd0 : phase_next[31:22];

    // Cleared at a clk edge, because the phase addresses the table
    always @(posedge clk) begin
        if (!sync_rst_n) begin
            slope <= 32'd0;
            phase_next <= 32'd0;
        end else if (channel_take) begin
            if (channel_first) begin
                slope <= head_value;
                phase_next <= head_value;
            end else begin
                phase_next <= phase_next + slope;
            end
        end
    end

endmodule
