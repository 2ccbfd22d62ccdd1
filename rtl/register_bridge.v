// Acknowledge side of the APB crossing and the register bus along the strip.
// A synchronized request is issued once to the bus, which reaches every lane
// in one cycle of wire. The addressed lane, or the bridge itself for the block
// registers and for addresses that decode to nothing, answers two edges later,
// and the answers of all lanes are ORed on the way back. The response is held
// in registers one cycle before the acknowledge rises, and the acknowledge
// falls once the request has fallen.
module register_bridge #(
    parameter LANES = 8
) (
    input                     clk,
    input                     rst_n,
    input                     scan_en,
    output reg                domain_ready,

    input                     request,
    input                     request_write,
    input      [13:0]         request_address,
    input      [31:0]         request_data,
    output reg                acknowledge,
    output reg [31:0]         response_data,
    output reg                response_error,

    input      [15:0]         input_frame,
    input      [15:0]         last_switch_index,
    input                     epoch_seen,

    output reg [LANES-1:0]    bus_select,
    output reg                bus_write,
    output reg [9:0]          bus_address,
    output reg [31:0]         bus_write_data,
    input      [LANES-1:0]    lane_response_valid,
    input      [LANES-1:0]    lane_response_error,
    input      [32*LANES-1:0] lane_response_data
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ISSUED = 2'd1;
    localparam [1:0] ANSWERED = 2'd2;
    localparam [1:0] ACKNOWLEDGED = 2'd3;

    localparam [9:0] INPUT_FRAME = 10'h002;
    localparam [9:0] SWITCH = 10'h003;
    localparam [3:0] LAST_BLOCK = LANES[3:0];

    wire request_seen;

    sync_cell request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    reg [1:0] state;

    wire issue = (state == IDLE) & request_seen;
    wire answer;

    // Block decode of the held request
    wire [3:0] block = request_address[13:10];
    wire [9:0] offset = request_address[9:0];
    wire       lane_block = (block != 4'd0) & (block <= LAST_BLOCK);

    // Out of reset, for BLOCK_STATUS and the APB side's reset check
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            domain_ready <= 1'b0;
        else
            domain_ready <= 1'b1;
    end

    // Handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE:
                    if (request_seen)
                        state <= ISSUED;
                ISSUED:
                    if (answer)
                        state <= ANSWERED;
                ANSWERED: begin
                    acknowledge <= 1'b1;
                    state <= ACKNOWLEDGED;
                end
                default:
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
            endcase
        end
    end

    // Lane select, one cycle per access
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : select
            localparam [3:0] LANE_BLOCK = lane + 1;

            always @(posedge clk)
                bus_select[lane] <= issue & (block == LANE_BLOCK);
        end
    endgenerate

    // Bus command bank
    // It follows the held request until an access is issued and then holds, with no reset, so
    // it already holds the request when the access is issued. A reset that cuts the handshake can
    // then reopen its clock gate mid-cycle without changing it.
    wire command_clk;

    clock_gate command_gate (
        .clk       (clk),
        .enable    (~request_seen | (state == IDLE)),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    always @(posedge command_clk) begin
        bus_write <= request_write;
        bus_address <= offset;
        bus_write_data <= request_data;
    end

    // Block registers, answered with the same latency as a lane
    reg        local_valid_0;
    reg        local_valid_1;
    reg        local_valid_2;
    reg        local_error_0;
    reg        local_error_1;
    reg        local_error_2;
    reg [31:0] local_data_2;

    wire local_listed = (block == 4'd0) & ((offset == INPUT_FRAME) | (offset == SWITCH));
    wire [31:0] local_value = (bus_address == SWITCH) ? {15'd0, epoch_seen, last_switch_index}
                                                      : {16'd0, input_frame};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            local_valid_0 <= 1'b0;
            local_valid_1 <= 1'b0;
            local_valid_2 <= 1'b0;
            local_error_0 <= 1'b0;
            local_error_1 <= 1'b0;
            local_error_2 <= 1'b0;
            local_data_2 <= 32'd0;
        end else begin
            local_valid_0 <= issue & ~lane_block;
            local_error_0 <= issue & ~lane_block & ~local_listed;
            local_valid_1 <= local_valid_0;
            local_error_1 <= local_error_0;
            local_valid_2 <= local_valid_1;
            local_error_2 <= local_error_1;
            local_data_2 <= local_valid_1 ? local_value : 32'd0;
        end
    end

    // Answers of every lane and of the block, ORed
    reg [31:0] answer_data;
    integer    bit_lane;

    always @(*) begin
        answer_data = local_data_2;
        for (bit_lane = 0; bit_lane < LANES; bit_lane = bit_lane + 1)
            answer_data = answer_data | lane_response_data[32*bit_lane +: 32];
    end

    assign answer = local_valid_2 | (|lane_response_valid);

    wire answer_error = local_error_2 | (|lane_response_error);

    // Response bank, clocked only when an answer arrives
    // It has no reset, because the APB side may still take it after rst_n has cleared the
    // acknowledge that its synchronizer has already seen.
    wire response_clk;

    clock_gate response_gate (
        .clk       (clk),
        .enable    (answer),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        response_data <= answer_data;
        response_error <= answer_error;
    end

endmodule
