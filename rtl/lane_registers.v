// Register block of one lane on the internal register bus.
// A selected access is decoded and any write takes effect at the first edge,
// and the response is presented two edges after the select, for registers and
// table alike, so the bridge sees a fixed latency. The response lines are zero
// outside that cycle because the bridge ORs every lane's response.
module lane_registers (
    input             clk,
    input             rst_n,
    input             sync_rst_n,
    input             scan_en,

    input             bus_select,
    input             bus_write,
    input      [9:0]  bus_address,
    input      [31:0] bus_write_data,
    output            response_valid,
    output            response_error,
    output     [31:0] response_data,

    output            table_access,
    input             table_error,
    input      [31:0] table_read_data,

    output reg        rotate_enable,
    output reg [31:0] shadow_delay,
    output reg [31:0] shadow_rate,

    input      [31:0] active_delay,
    input      [15:0] frame_index,
    input      [9:0]  used_delay,
    input             event_saturate_low,
    input             event_saturate_high,
    input             event_defer,
    input             event_drop,
    input             event_queue_overflow,
    input             event_buffer_overflow
);

    // Word offsets
    localparam [9:0] CONTROL = 10'h000;
    localparam [9:0] SHADOW_DELAY = 10'h001;
    localparam [9:0] SHADOW_RATE = 10'h002;
    localparam [9:0] ACCEL = 10'h003;
    localparam [9:0] PHASE_OFFSET = 10'h004;
    localparam [9:0] ACTIVE_DELAY = 10'h005;
    localparam [9:0] STATUS = 10'h006;
    localparam [9:0] DEFER_COUNT = 10'h007;
    localparam [9:0] DROP_COUNT = 10'h008;
    localparam [9:0] FRAME_INDEX = 10'h009;
    localparam [9:0] USED_DELAY = 10'h00A;

    // Decode
    wire table_space = (bus_address[9:8] == 2'b01);
    wire register_listed = (bus_address <= USED_DELAY);
    wire write = bus_select & bus_write;
    wire write_control = write & (bus_address == CONTROL);
    wire write_setting = write & (bus_address <= SHADOW_RATE);
    wire write_status = write & (bus_address == STATUS);
    wire write_defer = write & (bus_address == DEFER_COUNT);
    wire write_drop = write & (bus_address == DROP_COUNT);

    assign table_access = bus_select & table_space;

    // Rotation enable, cleared at a clk edge because it opens the table to the bus
    always @(posedge clk) begin
        if (!sync_rst_n)
            rotate_enable <= 1'b0;
        else if (write_control)
            rotate_enable <= bus_write_data[0];
    end

    // Shadow bank, clocked only on a write to it
    wire setting_clk;

    clock_gate setting_gate (
        .clk       (clk),
        .enable    (write_setting),
        .scan_en   (scan_en),
        .gated_clk (setting_clk)
    );

    always @(posedge setting_clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_delay <= 32'd0;
            shadow_rate <= 32'd0;
        end else begin
            if (bus_address == SHADOW_DELAY)
                shadow_delay <= bus_write_data;
            if (bus_address == SHADOW_RATE)
                shadow_rate <= bus_write_data;
        end
    end

    // Sticky status, an event wins over a clear in the same cycle
    reg  [5:0] status;
    wire [5:0] status_events = {event_buffer_overflow, event_queue_overflow, event_drop,
                                event_defer, event_saturate_high, event_saturate_low};
    wire [5:0] status_clear = write_status ? bus_write_data[5:0] : 6'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            status <= 6'd0;
        else
            status <= (status & ~status_clear) | status_events;
    end

    // Saturating counters, a write clears
    reg [15:0] defer_count;
    reg [15:0] drop_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            defer_count <= 16'd0;
            drop_count <= 16'd0;
        end else begin
            if (write_defer)
                defer_count <= {15'd0, event_defer};
            else if (event_defer & (defer_count != 16'hffff))
                defer_count <= defer_count + 16'd1;

            if (write_drop)
                drop_count <= {15'd0, event_drop};
            else if (event_drop & (drop_count != 16'hffff))
                drop_count <= drop_count + 16'd1;
        end
    end

    // Read multiplexer
    reg [31:0] read_value;

    always @(*) begin
        case (bus_address)
            CONTROL:      read_value = {31'd0, rotate_enable};
            SHADOW_DELAY: read_value = shadow_delay;
            SHADOW_RATE:  read_value = shadow_rate;
            ACTIVE_DELAY: read_value = active_delay;
            STATUS:       read_value = {26'd0, status};
            DEFER_COUNT:  read_value = {16'd0, defer_count};
            DROP_COUNT:   read_value = {16'd0, drop_count};
            FRAME_INDEX:  read_value = {16'd0, frame_index};
            USED_DELAY:   read_value = {22'd0, used_delay};
            ACCEL:        read_value = 32'd0;
            PHASE_OFFSET: read_value = 32'd0;
            default:      read_value = 32'd0;
        endcase
    end

    // Response pipeline
    reg        done_1;
    reg        error_1;
    reg        table_1;
    reg        done_2;
    reg        error_2;
    reg        table_2;
    reg [31:0] read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_1 <= 1'b0;
            error_1 <= 1'b0;
            table_1 <= 1'b0;
            done_2 <= 1'b0;
            error_2 <= 1'b0;
            table_2 <= 1'b0;
            read_data <= 32'd0;
        end else begin
            done_1 <= bus_select;
            error_1 <= bus_select & (table_space ? table_error : ~register_listed);
            table_1 <= bus_select & table_space;
            done_2 <= done_1;
            error_2 <= error_1;
            table_2 <= table_1;
            if (bus_select)
                read_data <= read_value;
        end
    end

    assign response_valid = done_2;
    assign response_error = error_2;
    assign response_data = done_2 ? (table_2 ? table_read_data : read_data) : 32'd0;

endmodule
