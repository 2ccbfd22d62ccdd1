// Last register stage of every lane's rotated spectrum, at the east edge.
module spectrum_transport #(
    parameter LANES = 8
) (
    input                       clk,
    input                       rst_n,
    input      [32*LANES-1:0]   lane_data,
    input      [LANES-1:0]      lane_valid,
    input      [LANES-1:0]      lane_first,
    output reg [32*LANES-1:0]   rotated_data,
    output reg [LANES-1:0]      rotated_valid,
    output reg [LANES-1:0]      rotated_first
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_data <= {32*LANES{1'b0}};
            rotated_valid <= {LANES{1'b0}};
            rotated_first <= {LANES{1'b0}};
        end else begin
            rotated_data <= lane_data;
            rotated_valid <= lane_valid;
            rotated_first <= lane_first;
        end
    end

endmodule
