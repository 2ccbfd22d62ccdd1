// APB slave and the request side of the crossing into the clk domain.
// ID and BLOCK_STATUS are answered here. Every other access is handed to the
// clk domain by a four-phase request and acknowledge, with its address, data
// and direction held in registers that have no reset. Those change only when a
// new request is prepared after the previous acknowledge has fallen, so a write
// that was already seen by the clk domain is never torn by presetn.
module apb_slave #(
    parameter LANES = 8
) (
    input             pclk,
    input             rst_n,

    input      [15:0] apb_addr,
    input             apb_sel,
    input             apb_enable,
    input             apb_write,
    input      [31:0] apb_wdata,
    output reg [31:0] apb_rdata,
    output reg        apb_ready,
    output reg        apb_slverr,

    input             domain_ready,
    output reg        request,
    output reg        request_write,
    output reg [13:0] request_address,
    output reg [31:0] request_data,
    input             acknowledge,
    input      [31:0] response_data,
    input             response_error
);

    localparam [15:0] IDENTITY = 16'hD5C0;
    localparam [7:0]  REVISION = 8'h0A;
    localparam [7:0]  LANE_COUNT = LANES[7:0];

    localparam [2:0] SETTLE_0 = 3'd0;
    localparam [2:0] SETTLE_1 = 3'd1;
    localparam [2:0] IDLE = 3'd2;
    localparam [2:0] PREPARED = 3'd3;
    localparam [2:0] REQUEST = 3'd4;
    localparam [2:0] COMPLETE = 3'd5;

    // Crossing status
    wire clk_ready;
    wire acknowledge_seen;

    sync_cell clk_ready_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (domain_ready),
        .q     (clk_ready)
    );

    sync_cell acknowledge_sync (
        .clk   (pclk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Local decode, apb_addr[1:0] is ignored
    wire [1:0]  byte_offset_unused = apb_addr[1:0];
    wire        local_space = (apb_addr[15:3] == 13'd0);
    wire [31:0] local_value = apb_addr[2] ? {31'd0, clk_ready}
                                          : {IDENTITY, REVISION, LANE_COUNT};

    // Transfer control
    reg [2:0] state;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= SETTLE_0;
            request <= 1'b0;
            apb_rdata <= 32'd0;
            apb_ready <= 1'b0;
            apb_slverr <= 1'b0;
        end else begin
            case (state)
                // The acknowledge synchronizer holds its reset value for two
                // cycles, so it is not trusted before then.
                SETTLE_0: state <= SETTLE_1;
                SETTLE_1: state <= IDLE;

                IDLE: begin
                    if (apb_sel) begin
                        if (local_space) begin
                            apb_rdata <= local_value;
                            apb_slverr <= 1'b0;
                            apb_ready <= 1'b1;
                            state <= COMPLETE;
                        end else if (!clk_ready) begin
                            apb_rdata <= 32'd0;
                            apb_slverr <= 1'b1;
                            apb_ready <= 1'b1;
                            state <= COMPLETE;
                        end else if (!acknowledge_seen) begin
                            state <= PREPARED;
                        end
                    end
                end

                PREPARED: begin
                    request <= 1'b1;
                    state <= REQUEST;
                end

                REQUEST: begin
                    if (acknowledge_seen) begin
                        request <= 1'b0;
                        apb_rdata <= response_data;
                        apb_slverr <= response_error;
                        apb_ready <= 1'b1;
                        state <= COMPLETE;
                    end else if (!clk_ready) begin
                        request <= 1'b0;
                        apb_rdata <= 32'd0;
                        apb_slverr <= 1'b1;
                        apb_ready <= 1'b1;
                        state <= COMPLETE;
                    end
                end

                COMPLETE: begin
                    if (apb_enable | ~apb_sel) begin
                        apb_ready <= 1'b0;
                        apb_slverr <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Held request, loaded only when a request is prepared
    always @(posedge pclk) begin
        if (state == IDLE && apb_sel && !local_space && clk_ready && !acknowledge_seen) begin
            request_write <= apb_write;
            request_address <= apb_addr[15:2];
            request_data <= apb_wdata;
        end
    end

endmodule
