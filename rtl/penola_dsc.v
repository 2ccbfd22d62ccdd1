// Penola-DSC, delay-step transient compensator.
module penola_dsc #(
    parameter LANES = 8
) (
    input                 clk,
    input                 rst_n,
    input                 pclk,
    input                 presetn,

    input  [16*LANES-1:0] sample_data,
    input  [LANES-1:0]    sample_valid,
    output [16*LANES-1:0] frame_data,
    output [LANES-1:0]    frame_valid,
    output [LANES-1:0]    frame_start,
    output [LANES-1:0]    frame_replay,

    input  [32*LANES-1:0] spectrum_data,
    input  [LANES-1:0]    spectrum_valid,
    input  [LANES-1:0]    spectrum_first,
    input  [LANES-1:0]    spectrum_replay,
    output [32*LANES-1:0] rotated_data,
    output [LANES-1:0]    rotated_valid,
    output [LANES-1:0]    rotated_first,

    input                 epoch,

    input  [15:0]         apb_addr,
    input                 apb_sel,
    input                 apb_enable,
    input                 apb_write,
    input  [31:0]         apb_wdata,
    output [31:0]         apb_rdata,
    output                apb_ready,
    output                apb_slverr,

    input                 scan_en,
    input                 test_mode,
    input  [15:0]         scan_in,
    output [15:0]         scan_out
);

    // Chains are stitched after placement
    wire [15:0] scan_in_unused = scan_in;

    assign scan_out = 16'd0;

    // Resets
    wire clk_rst_n;
    wire pclk_rst_n;

    reset_sync clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    reset_sync pclk_reset (
        .clk       (pclk),
        .rst_n_in  (presetn),
        .test_mode (test_mode),
        .rst_n_out (pclk_rst_n)
    );

    // Frame timer
    wire        slot_pulse;
    wire        epoch_event;
    wire [15:0] epoch_switch_index;
    wire [15:0] input_frame;
    wire [15:0] last_switch_index;
    wire        epoch_seen;

    frame_timer timer (
        .clk                (clk),
        .rst_n              (clk_rst_n),
        .sample_valid0      (sample_valid[0]),
        .epoch              (epoch),
        .slot_pulse         (slot_pulse),
        .epoch_event        (epoch_event),
        .epoch_switch_index (epoch_switch_index),
        .input_frame        (input_frame),
        .last_switch_index  (last_switch_index),
        .epoch_seen         (epoch_seen)
    );

    // APB and the crossing
    wire        domain_ready;
    wire        request;
    wire        request_write;
    wire [13:0] request_address;
    wire [31:0] request_data;
    wire        acknowledge;
    wire [31:0] response_data;
    wire        response_error;

    apb_slave #(
        .LANES (LANES)
    ) apb (
        .pclk            (pclk),
        .rst_n           (pclk_rst_n),
        .apb_addr        (apb_addr),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (apb_rdata),
        .apb_ready       (apb_ready),
        .apb_slverr      (apb_slverr),
        .domain_ready    (domain_ready),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    wire [LANES-1:0]    bus_select;
    wire                bus_write;
    wire [9:0]          bus_address;
    wire [31:0]         bus_write_data;
    wire [LANES-1:0]    lane_response_valid;
    wire [LANES-1:0]    lane_response_error;
    wire [32*LANES-1:0] lane_response_data;

    register_bridge #(
        .LANES (LANES)
    ) bridge (
        .clk                 (clk),
        .rst_n               (clk_rst_n),
        .scan_en             (scan_en),
        .domain_ready        (domain_ready),
        .request             (request),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_data        (request_data),
        .acknowledge         (acknowledge),
        .response_data       (response_data),
        .response_error      (response_error),
        .input_frame         (input_frame),
        .last_switch_index   (last_switch_index),
        .epoch_seen          (epoch_seen),
        .bus_select          (bus_select),
        .bus_write           (bus_write),
        .bus_address         (bus_address),
        .bus_write_data      (bus_write_data),
        .lane_response_valid (lane_response_valid),
        .lane_response_error (lane_response_error),
        .lane_response_data  (lane_response_data)
    );

    // Lanes
    wire [32*LANES-1:0] lane_rotated_data;
    wire [LANES-1:0]    lane_rotated_valid;
    wire [LANES-1:0]    lane_rotated_first;

    genvar index;

    generate
        for (index = 0; index < LANES; index = index + 1) begin : lane
            penola_lane lane_unit (
                .clk                (clk),
                .rst_n              (clk_rst_n),
                .scan_en            (scan_en),
                .sample_data        (sample_data[16*index +: 16]),
                .sample_valid       (sample_valid[index]),
                .frame_data         (frame_data[16*index +: 16]),
                .frame_valid        (frame_valid[index]),
                .frame_start        (frame_start[index]),
                .frame_replay       (frame_replay[index]),
                .spectrum_data      (spectrum_data[32*index +: 32]),
                .spectrum_valid     (spectrum_valid[index]),
                .spectrum_first     (spectrum_first[index]),
                .spectrum_replay    (spectrum_replay[index]),
                .rotated_data       (lane_rotated_data[32*index +: 32]),
                .rotated_valid      (lane_rotated_valid[index]),
                .rotated_first      (lane_rotated_first[index]),
                .slot_pulse         (slot_pulse),
                .epoch_event        (epoch_event),
                .epoch_switch_index (epoch_switch_index),
                .bus_select         (bus_select[index]),
                .bus_write          (bus_write),
                .bus_address        (bus_address),
                .bus_write_data     (bus_write_data),
                .response_valid     (lane_response_valid[index]),
                .response_error     (lane_response_error[index]),
                .response_data      (lane_response_data[32*index +: 32])
            );
        end
    endgenerate

    // East edge
    spectrum_transport #(
        .LANES (LANES)
    ) transport (
        .clk           (clk),
        .rst_n         (clk_rst_n),
        .lane_data     (lane_rotated_data),
        .lane_valid    (lane_rotated_valid),
        .lane_first    (lane_rotated_first),
        .rotated_data  (rotated_data),
        .rotated_valid (rotated_valid),
        .rotated_first (rotated_first)
    );

endmodule
