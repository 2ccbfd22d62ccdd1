// Transport registers against their copy whose rotated_data has no reset, on two lanes
module transport_reset_proof (
    input         clk,
    input         rst_n,
    input  [63:0] lane_data,
    input  [1:0]  lane_valid,
    input  [1:0]  lane_first
);

    wire [63:0] reference_data;
    wire [1:0]  reference_valid;
    wire [1:0]  reference_first;
    wire [63:0] mutant_data;
    wire [1:0]  mutant_valid;
    wire [1:0]  mutant_first;

    spectrum_transport_reference #(
        .LANES (2)
    ) reference (
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_data     (lane_data),
        .lane_valid    (lane_valid),
        .lane_first    (lane_first),
        .rotated_data  (reference_data),
        .rotated_valid (reference_valid),
        .rotated_first (reference_first)
    );

    spectrum_transport_mutant #(
        .LANES (2)
    ) mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .lane_data     (lane_data),
        .lane_valid    (lane_valid),
        .lane_first    (lane_first),
        .rotated_data  (mutant_data),
        .rotated_valid (mutant_valid),
        .rotated_first (mutant_first)
    );

    always @(*) begin
        if ($initstate)
            assume (!rst_n);
    end

    // The data must agree wherever its valid is high. The negative case asks it in every cycle.
    always @(*) begin
        assert (reference_valid == mutant_valid);
        assert (reference_first == mutant_first);
`ifdef NEGATIVE
        assert (reference_data == mutant_data);
`else
        assert (!reference_valid[0] || reference_data[31:0] == mutant_data[31:0]);
        assert (!reference_valid[1] || reference_data[63:32] == mutant_data[63:32]);
`endif
    end

endmodule
