// Frame reader
//
// Queues the words read for the lane's frames and sends one beat of two
// samples per cycle from a two-word window, shifted by the frame start's
// offset in the word. The window moves on by one word after every fourth beat.
// At a slot end the last word of an unaligned frame stays only if the next
// frame continues from it. A word that arrives after its slot in the window
// has passed is dropped, so the queue stays in step with the frames.

module frame_reader (
    input             clk,
    input             rst_n,
    input      [7:0]  slot_cycle,

    input             next_valid,
    input      [2:0]  next_offset,
    input             next_restart,
    input             next_replay,

    input      [63:0] read_word,
    input             read_word_valid,
    output     [3:0]  queue_count,
    output            reader_active,

    output reg [15:0] frame_data,
    output reg        frame_valid,
    output reg        frame_start,
    output reg        frame_replay,
    output reg        read_underrun
);

    localparam [7:0] LAST_POP = 8'd254;
    localparam [7:0] LAST_CYCLE = 8'd255;
    localparam [7:0] LAST_WORD_TIME = 8'd251;

    reg [63:0] entry0;
    reg [63:0] entry1;
    reg [63:0] entry2;
    reg [63:0] entry3;
    reg signed [3:0] count;
    reg        active;
    reg [2:0]  offset;
    reg        replay;

    // Pops at the end of each word time
    wire       pop_phase;
    wire       slot_end;
    wire       keep_last;
    wire [1:0] pop_amount;

    assign pop_phase = slot_cycle[1:0] == 2'd2;
    assign slot_end = slot_cycle == LAST_POP;
    assign keep_last = (offset == 3'd0) | (next_valid & ~next_restart);
    assign pop_amount = (pop_phase & active) ? ((slot_end & ~keep_last) ? 2'd2 : 2'd1) : 2'd0;

    // Word queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 64'd0;
            entry1 <= 64'd0;
            entry2 <= 64'd0;
            entry3 <= 64'd0;
            count <= 4'sd0;
        end else if (pop_amount == 2'd2) begin
            entry0 <= entry2;
            entry1 <= entry3;
            count <= count - 4'sd2;
        end else if (pop_amount == 2'd1) begin
            entry0 <= entry1;
            entry1 <= entry2;
            entry2 <= entry3;
            count <= count - 4'sd1;
        end else if (read_word_valid) begin
            count <= count + 4'sd1;
            case (count)
                4'sd0: entry0 <= read_word;
                4'sd1: entry1 <= read_word;
                4'sd2: entry2 <= read_word;
                4'sd3: entry3 <= read_word;
                default: ;
            endcase
        end
    end

    push_apart_from_pop : assert property (@(posedge clk) read_word_valid |-> (pop_amount == 2'd0));

    push_into_room : assert property (@(posedge clk) read_word_valid |-> (count < 4'sd4));

    // Frame taken over at the slot end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            offset <= 3'd0;
            replay <= 1'b0;
        end else if (slot_end) begin
            active <= next_valid;
            offset <= next_offset;
            replay <= next_replay;
        end
    end

    // Beat alignment: beat j of a word time takes bytes offset + 2j and the one after
    wire [1:0]   beat_in_word;
    wire [3:0]   byte_select;
    wire [127:0] window;
    wire [15:0]  beat_data;

    assign beat_in_word = slot_cycle[1:0] + 2'd1;
    assign byte_select = {1'b0, offset} + {1'b0, beat_in_word, 1'b0};
    assign window = {entry1, entry0};
    assign beat_data = window[{byte_select, 3'b000} +: 16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_data <= 16'd0;
            frame_valid <= 1'b0;
            frame_start <= 1'b0;
            frame_replay <= 1'b0;
        end else begin
            frame_data <= active ? beat_data : 16'd0;
            frame_valid <= active;
            frame_start <= active & (slot_cycle == LAST_CYCLE);
            frame_replay <= active & replay;
        end
    end

    // The window must hold its words when a word time starts
    wire window_start;
    wire second_needed;
    wire signed [3:0] words_needed;

    assign window_start = active & (slot_cycle[1:0] == 2'd3);
    assign second_needed = (offset != 3'd0) | (slot_cycle != LAST_WORD_TIME);
    assign words_needed = second_needed ? 4'sd2 : 4'sd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_underrun <= 1'b0;
        end else begin
            read_underrun <= window_start & (count < words_needed);
        end
    end

    assign queue_count = count;
    assign reader_active = active;

endmodule
