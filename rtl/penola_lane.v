// One lane: delay path, phase path and the lane's registers.
module penola_lane (
    input         clk,
    input         rst_n,
    input         scan_en,

    input  [15:0] sample_data,
    input         sample_valid,
    output [15:0] frame_data,
    output        frame_valid,
    output        frame_start,
    output        frame_replay,

    input  [31:0] spectrum_data,
    input         spectrum_valid,
    input         spectrum_first,
    input         spectrum_replay,
    output [31:0] rotated_data,
    output        rotated_valid,
    output        rotated_first,

    input         slot_pulse,
    input         epoch_event,
    input  [15:0] epoch_switch_index,

    input         bus_select,
    input         bus_write,
    input  [9:0]  bus_address,
    input  [31:0] bus_write_data,
    output        response_valid,
    output        response_error,
    output [31:0] response_data
);

    // Frame timer broadcast, registered on arrival
    reg        slot_next;
    reg        epoch_event_local;
    reg [15:0] epoch_switch_local;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_next <= 1'b0;
            epoch_event_local <= 1'b0;
            epoch_switch_local <= 16'd0;
        end else begin
            slot_next <= slot_pulse;
            epoch_event_local <= epoch_event;
            epoch_switch_local <= epoch_switch_index;
        end
    end

    // Reset asserted at a clk edge
    // Registers that drive the sine-table macro take this copy of rst_n, so a reset never moves
    // the macro's inputs inside its setup or hold window and a table write is done whole or not
    // at all. The first stage is cleared by rst_n like any register of the lane, and the next two
    // resynchronize its fall.
    reg reset_capture;
    reg reset_seen;
    reg sync_rst_n;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_capture <= 1'b0;
        else
            reset_capture <= 1'b1;
    end

    always @(posedge clk) begin
        reset_seen <= reset_capture;
        sync_rst_n <= reset_seen;
    end

    // Spectrum input register
    reg [31:0] channel_data;
    reg        channel_valid;
    reg        channel_first;
    reg        channel_replay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            channel_data <= 32'd0;
        else
            channel_data <= spectrum_data;
    end

    always @(posedge clk) begin
        if (!sync_rst_n) begin
            channel_valid <= 1'b0;
            channel_first <= 1'b0;
            channel_replay <= 1'b0;
        end else begin
            channel_valid <= spectrum_valid;
            channel_first <= spectrum_first;
            channel_replay <= spectrum_replay;
        end
    end

    // Delay path
    wire [31:0] shadow_delay;
    wire [31:0] shadow_rate;
    wire        slope_push;
    wire [31:0] slope_value;
    wire [31:0] active_delay;
    wire [15:0] frame_index;
    wire [9:0]  used_delay;
    wire        event_saturate_low;
    wire        event_saturate_high;
    wire        event_defer;
    wire        event_buffer_overflow;

    delay_path delay (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .sample_data         (sample_data),
        .sample_valid        (sample_valid),
        .slot_next           (slot_next),
        .epoch_event         (epoch_event_local),
        .epoch_switch_index  (epoch_switch_local),
        .shadow_delay        (shadow_delay),
        .shadow_rate         (shadow_rate),
        .frame_data          (frame_data),
        .frame_valid         (frame_valid),
        .frame_start         (frame_start),
        .frame_replay        (frame_replay),
        .slope_push          (slope_push),
        .slope_value         (slope_value),
        .active_delay        (active_delay),
        .frame_index         (frame_index),
        .used_delay          (used_delay),
        .event_saturate_low  (event_saturate_low),
        .event_saturate_high (event_saturate_high),
        .event_defer         (event_defer),
        .event_overflow      (event_buffer_overflow)
    );

    // Phase path
    wire        channel_take;
    wire [31:0] head_value;
    wire        event_drop;
    wire        event_queue_overflow;
    wire [9:0]  phase_index;
    wire        lookup;
    wire        rotation_idle;
    wire        rotate_enable;
    wire [16:0] cosine;
    wire [16:0] sine;
    wire        table_access;
    wire        table_error;
    wire [31:0] table_read_data;

    slope_queue slopes (
        .clk            (clk),
        .rst_n          (rst_n),
        .sync_rst_n     (sync_rst_n),
        .scan_en        (scan_en),
        .push           (slope_push),
        .push_value     (slope_value),
        .channel_valid  (channel_valid),
        .channel_first  (channel_first),
        .channel_take   (channel_take),
        .head_value     (head_value),
        .event_drop     (event_drop),
        .event_overflow (event_queue_overflow)
    );

    phase_slope phase (
        .clk           (clk),
        .sync_rst_n    (sync_rst_n),
        .channel_take  (channel_take),
        .channel_first (channel_first),
        .head_value    (head_value),
        .phase_index   (phase_index)
    );

    sine_table table_lookup (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .lookup           (lookup),
        .phase_index      (phase_index),
        .rotation_idle    (rotation_idle),
        .table_access     (table_access),
        .table_write      (bus_write),
        .table_address    (bus_address[7:0]),
        .table_write_data (bus_write_data),
        .table_error      (table_error),
        .table_read_data  (table_read_data),
        .cosine           (cosine),
        .sine             (sine)
    );

    rotator rotation (
        .clk            (clk),
        .rst_n          (rst_n),
        .sync_rst_n     (sync_rst_n),
        .channel_take   (channel_take),
        .channel_first  (channel_first),
        .channel_replay (channel_replay),
        .channel_data   (channel_data),
        .rotate_enable  (rotate_enable),
        .cosine         (cosine),
        .sine           (sine),
        .lookup         (lookup),
        .rotation_idle  (rotation_idle),
        .rotated_data   (rotated_data),
        .rotated_valid  (rotated_valid),
        .rotated_first  (rotated_first)
    );

    // Registers
    lane_registers registers (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .sync_rst_n            (sync_rst_n),
        .scan_en               (scan_en),
        .bus_select            (bus_select),
        .bus_write             (bus_write),
        .bus_address           (bus_address),
        .bus_write_data        (bus_write_data),
        .response_valid        (response_valid),
        .response_error        (response_error),
        .response_data         (response_data),
        .table_access          (table_access),
        .table_error           (table_error),
        .table_read_data       (table_read_data),
        .rotate_enable         (rotate_enable),
        .shadow_delay          (shadow_delay),
        .shadow_rate           (shadow_rate),
        .active_delay          (active_delay),
        .frame_index           (frame_index),
        .used_delay            (used_delay),
        .event_saturate_low    (event_saturate_low),
        .event_saturate_high   (event_saturate_high),
        .event_defer           (event_defer),
        .event_drop            (event_drop),
        .event_queue_overflow  (event_queue_overflow),
        .event_buffer_overflow (event_buffer_overflow)
    );

endmodule
