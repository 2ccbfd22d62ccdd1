// Delay path of one lane: packer, delay model, buffer, scheduler and reader

module delay_path (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [15:0] sample_data,
    input         sample_valid,
    input         slot_next,
    input         epoch_event,
    input  [15:0] epoch_switch_index,
    input  [31:0] shadow_delay,
    input  [31:0] shadow_rate,
    output [15:0] frame_data,
    output        frame_valid,
    output        frame_start,
    output        frame_replay,
    output        slope_push,
    output [31:0] slope_value,
    output [31:0] active_delay,
    output [15:0] frame_index,
    output [9:0]  used_delay,
    output        event_saturate_low,
    output        event_saturate_high,
    output        event_defer,
    output        event_overflow
);

    // Packer
    wire        word_ready;
    wire [63:0] word_data;
    wire [8:0]  word_address;
    wire        word_taken;
    wire [23:0] beat_count;

    sample_packer packer (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_address (word_address),
        .word_taken   (word_taken),
        .beat_count   (beat_count)
    );

    // Delay model
    wire        advance;
    wire [31:0] model_delay;
    wire        model_ready;

    delay_model model (
        .clk                (clk),
        .rst_n              (rst_n),
        .shadow_delay       (shadow_delay),
        .shadow_rate        (shadow_rate),
        .epoch_event        (epoch_event),
        .epoch_switch_index (epoch_switch_index),
        .advance            (advance),
        .model_delay        (model_delay),
        .model_index        (),
        .model_ready        (model_ready),
        .saturate_low       (event_saturate_low),
        .saturate_high      (event_saturate_high)
    );

    // Scheduler
    wire [7:0]  slot_cycle;
    wire        next_valid;
    wire [2:0]  next_offset;
    wire        next_restart;
    wire        next_replay;
    wire        read_pending;
    wire [8:0]  read_address;
    wire        read_issued;

    frame_scheduler scheduler (
        .clk          (clk),
        .rst_n        (rst_n),
        .slot_next    (slot_next),
        .beat_count   (beat_count),
        .model_delay  (model_delay),
        .model_ready  (model_ready),
        .advance      (advance),
        .slot_cycle   (slot_cycle),
        .next_valid   (next_valid),
        .next_offset  (next_offset),
        .next_restart (next_restart),
        .next_replay  (next_replay),
        .read_pending (read_pending),
        .read_address (read_address),
        .read_issued  (read_issued),
        .slope_push   (slope_push),
        .slope_value  (slope_value),
        .frame_index  (frame_index),
        .used_delay   (used_delay),
        .event_defer  (event_defer)
    );

    // Buffer
    wire [3:0]  queue_count;
    wire        reader_active;
    wire [63:0] read_word;
    wire        read_word_valid;

    delay_buffer buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .phase           (slot_cycle[1:0]),
        .sample_data     (sample_data),
        .sample_valid    (sample_valid),
        .word_ready      (word_ready),
        .word_data       (word_data),
        .word_address    (word_address),
        .word_taken      (word_taken),
        .read_pending    (read_pending),
        .read_address    (read_address),
        .read_issued     (read_issued),
        .queue_count     (queue_count),
        .reader_active   (reader_active),
        .read_word       (read_word),
        .read_word_valid (read_word_valid)
    );

    // Reader
    frame_reader reader (
        .clk             (clk),
        .rst_n           (rst_n),
        .slot_cycle      (slot_cycle),
        .next_valid      (next_valid),
        .next_offset     (next_offset),
        .next_restart    (next_restart),
        .next_replay     (next_replay),
        .read_word       (read_word),
        .read_word_valid (read_word_valid),
        .queue_count     (queue_count),
        .reader_active   (reader_active),
        .frame_data      (frame_data),
        .frame_valid     (frame_valid),
        .frame_start     (frame_start),
        .frame_replay    (frame_replay),
        .read_underrun   (event_overflow)
    );

    assign active_delay = model_delay;

endmodule
