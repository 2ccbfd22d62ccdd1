// Complex rotation of each channel by exp(-j theta).
// The spectrum's replay flag and rotate_enable are taken at channel 0 and held
// for its 256 channels. Replay channels leave the pipeline without a valid, and
// channels of an unrotated spectrum meet cosine 1.0 and sine 0, which the
// rounding returns unchanged. Each 16x17 product is split at bit 9 of the
// cosine and sine: stage 4 sums the low and the high halves, stage 5 joins them,
// rounds and saturates.
module rotator (
    input             clk,
    input             rst_n,
    input             sync_rst_n,
    input             channel_take,
    input             channel_first,
    input             channel_replay,
    input      [31:0] channel_data,
    input             rotate_enable,
    input      [16:0] cosine,
    input      [16:0] sine,
    output            lookup,
    output            rotation_idle,
    output reg [31:0] rotated_data,
    output reg        rotated_valid,
    output reg        rotated_first
);

    // Spectrum state
    reg       spectrum_open;
    reg       spectrum_replay;
    reg       spectrum_rotate;
    reg [7:0] channel_count;

    wire accept = channel_take & (channel_first | spectrum_open);
    wire replay_now = channel_first ? channel_replay : spectrum_replay;
    wire rotate_now = channel_first ? rotate_enable : spectrum_rotate;
    wire output_now = accept & ~replay_now;

    assign lookup = output_now & rotate_now;
    assign rotation_idle = ~rotate_enable & ~(spectrum_open & spectrum_rotate);

    // The spectrum state drives the table's enables, so it is cleared at a clk edge
    always @(posedge clk) begin
        if (!sync_rst_n) begin
            spectrum_open <= 1'b0;
            spectrum_replay <= 1'b0;
            spectrum_rotate <= 1'b0;
            channel_count <= 8'd0;
        end else if (accept) begin
            if (channel_first) begin
                spectrum_open <= 1'b1;
                spectrum_replay <= channel_replay;
                spectrum_rotate <= rotate_enable;
                channel_count <= 8'd1;
            end else begin
                if (channel_count == 8'd255)
                    spectrum_open <= 1'b0;
                channel_count <= channel_count + 8'd1;
            end
        end
    end

    // Data held until the table values arrive
    reg [31:0] data_1;
    reg [31:0] data_2;
    reg [31:0] data_3;
    reg [3:0]  valid_delay;
    reg [3:0]  first_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_1 <= 32'd0;
            data_2 <= 32'd0;
            data_3 <= 32'd0;
            valid_delay <= 4'd0;
            first_delay <= 4'd0;
        end else begin
            data_1 <= channel_data;
            data_2 <= data_1;
            data_3 <= data_2;
            valid_delay <= {valid_delay[2:0], output_now};
            first_delay <= {first_delay[2:0], output_now & channel_first};
        end
    end

    // Stage 4, half products
    wire signed [15:0] real_in = data_3[15:0];
    wire signed [15:0] imag_in = data_3[31:16];
    wire signed [9:0]  cosine_low = {1'b0, cosine[8:0]};
    wire signed [9:0]  sine_low = {1'b0, sine[8:0]};
    wire signed [7:0]  cosine_high = cosine[16:9];
    wire signed [7:0]  sine_high = sine[16:9];

    reg signed [25:0] real_low;
    reg signed [25:0] imag_low;
    reg signed [24:0] real_high;
    reg signed [24:0] imag_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            real_low <= 26'sd0;
            imag_low <= 26'sd0;
            real_high <= 25'sd0;
            imag_high <= 25'sd0;
        end else begin
            real_low <= real_in * cosine_low + imag_in * sine_low;
            imag_low <= imag_in * cosine_low - real_in * sine_low;
            real_high <= real_in * cosine_high + imag_in * sine_high;
            imag_high <= imag_in * cosine_high - real_in * sine_high;
        end
    end

    // Stage 5, join, round and saturate
    localparam signed [33:0] HALF = 34'sd16384;

    wire signed [33:0] real_sum = {real_high, 9'd0} + {{8{real_low[25]}}, real_low} + HALF;
    wire signed [33:0] imag_sum = {imag_high, 9'd0} + {{8{imag_low[25]}}, imag_low} + HALF;
    wire [18:0] real_rounded;
    wire [18:0] imag_rounded;
    wire [14:0] real_fraction_unused;
    wire [14:0] imag_fraction_unused;

    assign {real_rounded, real_fraction_unused} = real_sum;
    assign {imag_rounded, imag_fraction_unused} = imag_sum;

    wire real_in_range = (real_rounded[18:15] == {4{real_rounded[15]}});
    wire imag_in_range = (imag_rounded[18:15] == {4{imag_rounded[15]}});
    wire [15:0] real_limit = real_rounded[18] ? 16'h8000 : 16'h7fff;
    wire [15:0] imag_limit = imag_rounded[18] ? 16'h8000 : 16'h7fff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_data <= 32'd0;
            rotated_valid <= 1'b0;
            rotated_first <= 1'b0;
        end else begin
            rotated_data[15:0] <= real_in_range ? real_rounded[15:0] : real_limit;
            rotated_data[31:16] <= imag_in_range ? imag_rounded[15:0] : imag_limit;
            rotated_valid <= valid_delay[3];
            rotated_first <= first_delay[3];
        end
    end

endmodule
