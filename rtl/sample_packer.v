// Sample packer
//
// Registers the lane's sample port and packs four beats into one 64-bit word,
// beat b going to lane b mod 4 of word b/4. A completed word moves into a
// holding register and waits there with word_ready high until the delay buffer
// writes it, while the next word is assembled behind it.

module sample_packer (
    input         clk,
    input         rst_n,
    input  [15:0] sample_data,
    input         sample_valid,
    output        word_ready,
    output [63:0] word_data,
    output [8:0]  word_address,
    input         word_taken,
    output [23:0] beat_count
);

    // Input register
    reg [15:0] input_data;
    reg        input_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_data <= 16'd0;
            input_valid <= 1'b0;
        end else begin
            input_data <= sample_data;
            input_valid <= sample_valid;
        end
    end

    // Beat counter
    reg [23:0] beats;
    wire [1:0] position;
    wire       word_complete;

    assign position = beats[1:0];
    assign word_complete = input_valid & (position == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats <= 24'd0;
        end else if (input_valid) begin
            beats <= beats + 24'd1;
        end
    end

    // Word assembly
    reg [47:0] assembly;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= 48'd0;
        end else if (input_valid) begin
            case (position)
                2'd0: assembly[15:0] <= input_data;
                2'd1: assembly[31:16] <= input_data;
                2'd2: assembly[47:32] <= input_data;
                default: ;
            endcase
        end
    end

    // Holding register
    reg [63:0] holding;
    reg [8:0]  holding_address;
    reg        holding_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding <= 64'd0;
            holding_address <= 9'd0;
        end else if (word_complete) begin
            holding <= {input_data, assembly};
            holding_address <= beats[10:2];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holding_full <= 1'b0;
        end else if (word_complete) begin
            holding_full <= 1'b1;
        end else if (word_taken) begin
            holding_full <= 1'b0;
        end
    end

    // At 7 beats in 8 the buffer's write slot always comes before the next word.
    holding_free : assert property (@(posedge clk) word_complete & holding_full |-> word_taken);

    taken_when_ready : assert property (@(posedge clk) word_taken |-> holding_full);

    assign word_ready = holding_full;
    assign word_data = holding;
    assign word_address = holding_address;
    assign beat_count = beats;

endmodule
