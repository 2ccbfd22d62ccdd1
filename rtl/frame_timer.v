// Frame timer
//
// Runs the 256-cycle slot counter that every lane shares and counts lane 0's
// input beats into input frames of 256 beats. It registers the epoch port,
// turns each rising edge into a one-cycle event, and names the switch index,
// three input frames ahead of the frame then arriving.

module frame_timer (
    input             clk,
    input             rst_n,
    input             sample_valid0,
    input             epoch,
    output reg        slot_pulse,
    output reg        epoch_event,
    output reg [15:0] epoch_switch_index,
    output     [15:0] input_frame,
    output     [15:0] last_switch_index,
    output            epoch_seen
);

    // Slot counter
    reg [7:0] slot_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 8'd0;
            slot_pulse <= 1'b0;
        end else begin
            slot_count <= slot_count + 8'd1;
            slot_pulse <= (slot_count == 8'd253);
        end
    end

    // Input beats, registered as in a lane's packer
    reg        valid_sample;
    reg [23:0] beat_total;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_sample <= 1'b0;
            beat_total <= 24'd0;
        end else begin
            valid_sample <= sample_valid0;
            if (valid_sample) begin
                beat_total <= beat_total + 24'd1;
            end
        end
    end

    assign input_frame = beat_total[23:8];

    // Epoch edge
    reg epoch_sample;
    reg epoch_previous;
    reg seen;
    wire epoch_rise;

    assign epoch_rise = epoch_sample & ~epoch_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_sample <= 1'b0;
            epoch_previous <= 1'b0;
        end else begin
            epoch_sample <= epoch;
            epoch_previous <= epoch_sample;
        end
    end

    // The beat sampled with the epoch is not counted yet, so the switch index
    // is taken from the frame that beat belongs to.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_event <= 1'b0;
            epoch_switch_index <= 16'd0;
            seen <= 1'b0;
        end else begin
            epoch_event <= epoch_rise;
            if (epoch_rise) begin
                epoch_switch_index <= input_frame + 16'd3;
                seen <= 1'b1;
            end
        end
    end

    assign last_switch_index = epoch_switch_index;
    assign epoch_seen = seen;

endmodule
