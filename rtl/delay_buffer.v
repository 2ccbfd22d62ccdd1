// Delay buffer
//
// Owns the lane's 512x64 memory and its fixed four-cycle schedule: a read in
// phase 0, and in phase 2 the packer's word, or a read when the packer has none
// waiting, or else the partly packed word. Read data is captured two cycles
// after the read and handed to the frame reader in the cycle after that.
// The partly packed word is copied here so that a frame whose last samples
// end inside a word can be read even when the input stops there.

module delay_buffer (
    input         clk,
    input         rst_n,
    input         scan_en,
    input  [1:0]  phase,

    input  [15:0] sample_data,
    input         sample_valid,

    input         word_ready,
    input  [63:0] word_data,
    input  [8:0]  word_address,
    output        word_taken,

    input         read_pending,
    input  [8:0]  read_address,
    output        read_issued,

    input  [3:0]  queue_count,
    input         reader_active,
    output [63:0] read_word,
    output        read_word_valid
);

    // Copy of the packer's input register and its word in assembly
    reg [15:0] tail_input_data;
    reg        tail_input_valid;
    reg [10:0] tail_position;
    reg [47:0] tail_word;
    reg [1:0]  tail_written;

    wire [1:0] tail_beats;
    wire       tail_complete;
    wire       tail_dirty;

    assign tail_beats = tail_position[1:0];
    assign tail_complete = tail_input_valid & (tail_beats == 2'd3);
    assign tail_dirty = tail_beats != tail_written;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_input_data <= 16'd0;
            tail_input_valid <= 1'b0;
        end else begin
            tail_input_data <= sample_data;
            tail_input_valid <= sample_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_position <= 11'd0;
        end else if (tail_input_valid) begin
            tail_position <= tail_position + 11'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_word <= 48'd0;
        end else if (tail_input_valid) begin
            case (tail_beats)
                2'd0: tail_word[15:0] <= tail_input_data;
                2'd1: tail_word[31:16] <= tail_input_data;
                2'd2: tail_word[47:32] <= tail_input_data;
                default: ;
            endcase
        end
    end

    // Read credit: the reader's queue holds four words, one more while a pop is due first
    reg        stage_first;
    reg        stage_second;
    reg        stage_third;
    wire [2:0] inflight;
    wire signed [4:0] occupancy;
    wire       credit;

    assign inflight = {2'b00, stage_first} + {2'b00, stage_second} + {2'b00, stage_third};
    assign occupancy = $signed({queue_count[3], queue_count}) + $signed({2'b00, inflight});
    assign credit = reader_active ? (occupancy < 5'sd5) : (occupancy < 5'sd4);

    // Access schedule
    wire read_phase;
    wire write_phase;
    wire read_go;
    wire packer_write;
    wire sram_read;
    wire tail_write;
    wire sram_write;
    wire [8:0]  sram_address;
    wire [63:0] sram_write_data;
    wire [63:0] sram_read_data;

    assign read_phase = phase == 2'd0;
    assign write_phase = phase == 2'd2;
    assign read_go = read_pending & credit;
    assign packer_write = write_phase & word_ready;
    assign sram_read = read_go & (read_phase | (write_phase & ~word_ready));
    assign tail_write = write_phase & ~word_ready & ~read_go & tail_dirty;
    assign sram_write = packer_write | tail_write;

    assign sram_address = packer_write ? word_address : (tail_write ? tail_position[10:2] : read_address);
    assign sram_write_data = word_ready ? word_data : {16'd0, tail_word};

    // A completed word goes to the packer's holding register, which is written after this.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_written <= 2'd0;
        end else if (tail_complete) begin
            tail_written <= 2'd0;
        end else if (tail_write) begin
            tail_written <= tail_beats;
        end
    end

    sram_512x64 memory (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (sram_read),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_first <= 1'b0;
            stage_second <= 1'b0;
            stage_third <= 1'b0;
        end else begin
            stage_first <= sram_read;
            stage_second <= stage_first;
            stage_third <= stage_second;
        end
    end

    // Capture two cycles after the read. The macro's output is timed as a
    // two-cycle path to this register.
    reg [63:0] capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture <= 64'd0;
        end else if (stage_second) begin
            capture <= sram_read_data;
        end
    end

    capture_after_two : assert property (@(posedge clk) sram_read |=> !stage_second);

    no_adjacent_access : assert property (@(posedge clk) (sram_read | sram_write) |=> !(sram_read | sram_write));

    assign word_taken = packer_write;
    assign read_issued = sram_read;
    assign read_word = capture;
    assign read_word_valid = stage_third;

endmodule
