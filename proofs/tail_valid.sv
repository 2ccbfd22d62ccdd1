// Delay buffer against its copy with tail_input_valid stuck at 1 in tail_complete. The memory is cut
// out: one watched word (any address) is kept for each copy, and both copies get the same read data.
`include "revision.vh"

module tail_valid_proof (
    input         clk,
    input         rst_n,
    input  [15:0] sample_data,
    input         sample_valid,
    input         read_pending,
    input  [8:0]  read_address,
    input  [3:0]  queue_count,
    input         reader_active,
    input  [63:0] sram_read_data,
    input         free_word_ready,
    input  [63:0] free_word_data,
    input  [8:0]  free_word_address
);

    // Access phase, as slot_cycle[1:0]
    reg [1:0] phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // Packer of the same input stream. The negative case takes any word at any time instead.
    wire        word_ready;
    wire [63:0] word_data;
    wire [8:0]  word_address;
    wire [23:0] beat_count;
    wire        reference_word_taken;
    wire        mutant_word_taken;

`ifdef NEGATIVE
    assign word_ready = free_word_ready;
    assign word_data = free_word_data;
    assign word_address = free_word_address;
`else
    sample_packer packer (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_data  (sample_data),
        .sample_valid (sample_valid),
        .word_ready   (word_ready),
        .word_data    (word_data),
        .word_address (word_address),
        .word_taken   (reference_word_taken),
        .beat_count   (beat_count)
    );
`endif

    wire        reference_read;
    wire        reference_write;
    wire [8:0]  reference_address;
    wire [63:0] reference_write_data;
    wire        reference_issued;
    wire [63:0] reference_word;
    wire        reference_word_valid;
    wire [10:0] reference_position;
    wire [47:0] reference_tail;
    wire [1:0]  reference_written;

    wire        mutant_read;
    wire        mutant_write;
    wire [8:0]  mutant_address;
    wire [63:0] mutant_write_data;
    wire        mutant_issued;
    wire [63:0] mutant_word;
    wire        mutant_word_valid;
    wire [10:0] mutant_position;
    wire [47:0] mutant_tail;
    wire [1:0]  mutant_written;

    delay_buffer_reference reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .phase           (phase),
        .sample_data     (sample_data),
        .sample_valid    (sample_valid),
        .word_ready      (word_ready),
        .word_data       (word_data),
        .word_address    (word_address),
        .word_taken      (reference_word_taken),
        .read_pending    (read_pending),
        .read_address    (read_address),
        .read_issued     (reference_issued),
        .queue_count     (queue_count),
        .reader_active   (reader_active),
        .read_word       (reference_word),
        .read_word_valid (reference_word_valid),
        .sram_read       (reference_read),
        .sram_write      (reference_write),
        .sram_address    (reference_address),
        .sram_write_data (reference_write_data),
        .sram_read_data  (sram_read_data),
        .probe_position  (reference_position),
        .probe_word      (reference_tail),
        .probe_written   (reference_written)
    );

    delay_buffer_mutant mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .phase           (phase),
        .sample_data     (sample_data),
        .sample_valid    (sample_valid),
        .word_ready      (word_ready),
        .word_data       (word_data),
        .word_address    (word_address),
        .word_taken      (mutant_word_taken),
        .read_pending    (read_pending),
        .read_address    (read_address),
        .read_issued     (mutant_issued),
        .queue_count     (queue_count),
        .reader_active   (reader_active),
        .read_word       (mutant_word),
        .read_word_valid (mutant_word_valid),
        .sram_read       (mutant_read),
        .sram_write      (mutant_write),
        .sram_address    (mutant_address),
        .sram_write_data (mutant_write_data),
        .sram_read_data  (sram_read_data),
        .probe_position  (mutant_position),
        .probe_word      (mutant_tail),
        .probe_written   (mutant_written)
    );

    // The watched word of each memory
    (* anyconst *) reg [8:0] watched_address;
    reg [63:0] reference_watched;
    reg [63:0] mutant_watched;

    always @(posedge clk) begin
        if (reference_write && reference_address == watched_address)
            reference_watched <= reference_write_data;
        if (mutant_write && mutant_address == watched_address)
            mutant_watched <= mutant_write_data;
    end

    always @(*) begin
        if ($initstate) begin
            assume (!rst_n);
            assume (reference_watched == mutant_watched);
        end
    end

    // Same reads, same memory contents, same outputs
    always @(*) begin
        assert (reference_watched == mutant_watched);
        assert (reference_read == mutant_read);
        assert (!reference_read || reference_address == mutant_address);
        assert (reference_word_taken == mutant_word_taken);
        assert (reference_issued == mutant_issued);
        assert (reference_word == mutant_word);
        assert (reference_word_valid == mutant_word_valid);
    end

    // How the tails relate, which the induction needs. The mutant clears its written count whenever
    // three beats wait, and then writes the same partial word again, which the reference's memory
    // already holds.
    wire [1:0] beats = reference_position[1:0];

`ifndef NEGATIVE
    always @(*) begin
        assert (reference_position == mutant_position);
        assert (reference_tail == mutant_tail);
        assert (reference_written <= beats);
        assert (beats == 2'd3 ? (mutant_written == reference_written || mutant_written == 2'd0)
                              : mutant_written == reference_written);
        if (watched_address == reference_position[10:2] && reference_written == beats && beats != 2'd0)
            assert (reference_watched == {16'd0, reference_tail});
        assert (beat_count[10:0] == reference_position);
        assert (!word_ready || word_address == reference_position[10:2] - 9'd1);
    end
`endif

endmodule
