// Delay model
//
// Holds the lane's delay and rate for the current frame index and steps them
// once for every advance. An epoch event copies the shadow registers into a
// pending set, which replaces the model when the index reaches the switch index
// that the frame timer named. A step takes two cycles: the first adds the rate,
// the second saturates the sum or loads the pending set.

module delay_model (
    input         clk,
    input         rst_n,
    input  [31:0] shadow_delay,
    input  [31:0] shadow_rate,
    input         epoch_event,
    input  [15:0] epoch_switch_index,
    input         advance,
    output [31:0] model_delay,
    output [15:0] model_index,
    output        model_ready,
    output        saturate_low,
    output        saturate_high
);

    // 512.0 samples in UQ10.22
    localparam [31:0] DELAY_LIMIT = 32'h8000_0000;

    reg [31:0] delay;
    reg [31:0] rate;
    reg [15:0] index;
    reg        ready;
    reg        low_pulse;
    reg        high_pulse;

    reg [31:0] pending_delay;
    reg [31:0] pending_rate;
    reg [15:0] pending_index;
    reg        pending_valid;

    reg [33:0] sum;
    reg        step_valid;

    // Pending set
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_delay <= 32'd0;
            pending_rate <= 32'd0;
            pending_index <= 16'd0;
        end else if (epoch_event) begin
            pending_delay <= shadow_delay;
            pending_rate <= shadow_rate;
            pending_index <= epoch_switch_index;
        end
    end

    // Stage 1: delay plus signed rate
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum <= 34'd0;
            step_valid <= 1'b0;
        end else begin
            step_valid <= advance;
            if (advance) begin
                sum <= {2'b00, delay} + {{2{rate[31]}}, rate};
            end
        end
    end

    // Stage 2: switch or saturate
    wire [15:0] next_index;
    wire        switch_hit;
    wire        sum_low;
    wire        sum_high;
    wire        pending_high;
    wire [31:0] pending_limited;

    assign next_index = index + 16'd1;
    assign switch_hit = pending_valid & (next_index == pending_index);
    assign sum_low = sum[33];
    assign sum_high = ~sum[33] & (sum[32] | (sum[31] & (|sum[30:0])));
    assign pending_high = pending_delay[31] & (|pending_delay[30:0]);
    assign pending_limited = pending_delay[31] ? DELAY_LIMIT : pending_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay <= 32'd0;
            rate <= 32'd0;
            index <= 16'd0;
        end else if (step_valid) begin
            index <= next_index;
            if (switch_hit) begin
                delay <= pending_limited;
                rate <= pending_rate;
            end else if (sum_low) begin
                delay <= 32'd0;
            end else if (sum_high) begin
                delay <= DELAY_LIMIT;
            end else begin
                delay <= sum[31:0];
            end
        end
    end

    // An event in the switch cycle still leaves its new set pending.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (epoch_event) begin
            pending_valid <= 1'b1;
        end else if (step_valid & switch_hit) begin
            pending_valid <= 1'b0;
        end
    end

    // Ready and saturation flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b1;
            low_pulse <= 1'b0;
            high_pulse <= 1'b0;
        end else begin
            ready <= ~advance & (ready | step_valid);
            low_pulse <= step_valid & ~switch_hit & sum_low;
            high_pulse <= step_valid & (switch_hit ? pending_high : sum_high);
        end
    end

    advance_when_ready : assert property (@(posedge clk) advance |-> ready);

    assign model_delay = delay;
    assign model_index = index;
    assign model_ready = ready;
    assign saturate_low = low_pulse;
    assign saturate_high = high_pulse;

endmodule
