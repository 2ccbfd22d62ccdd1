// Frame reader against its copy with active stuck at 1 in the frame_data select
module reader_active_proof (
    input         clk,
    input         rst_n,
    input  [7:0]  slot_cycle,
    input         next_valid,
    input  [2:0]  next_offset,
    input         next_restart,
    input         next_replay,
    input  [63:0] read_word,
    input         read_word_valid
);

    wire [3:0]  reference_count;
    wire        reference_active;
    wire [15:0] reference_data;
    wire        reference_valid;
    wire        reference_start;
    wire        reference_replay;
    wire        reference_underrun;
    wire [3:0]  mutant_count;
    wire        mutant_active;
    wire [15:0] mutant_data;
    wire        mutant_valid;
    wire        mutant_start;
    wire        mutant_replay;
    wire        mutant_underrun;

    frame_reader_reference reference (
        .clk             (clk),
        .rst_n           (rst_n),
        .slot_cycle      (slot_cycle),
        .next_valid      (next_valid),
        .next_offset     (next_offset),
        .next_restart    (next_restart),
        .next_replay     (next_replay),
        .read_word       (read_word),
        .read_word_valid (read_word_valid),
        .queue_count     (reference_count),
        .reader_active   (reference_active),
        .frame_data      (reference_data),
        .frame_valid     (reference_valid),
        .frame_start     (reference_start),
        .frame_replay    (reference_replay),
        .read_underrun   (reference_underrun)
    );

    frame_reader_mutant mutant (
        .clk             (clk),
        .rst_n           (rst_n),
        .slot_cycle      (slot_cycle),
        .next_valid      (next_valid),
        .next_offset     (next_offset),
        .next_restart    (next_restart),
        .next_replay     (next_replay),
        .read_word       (read_word),
        .read_word_valid (read_word_valid),
        .queue_count     (mutant_count),
        .reader_active   (mutant_active),
        .frame_data      (mutant_data),
        .frame_valid     (mutant_valid),
        .frame_start     (mutant_start),
        .frame_replay    (mutant_replay),
        .read_underrun   (mutant_underrun)
    );

    always @(*) begin
        if ($initstate)
            assume (!rst_n);
    end

    // frame_data must agree wherever frame_valid is high. The negative case asks it in every cycle.
    always @(*) begin
        assert (reference_count == mutant_count);
        assert (reference_active == mutant_active);
        assert (reference_valid == mutant_valid);
        assert (reference_start == mutant_start);
        assert (reference_replay == mutant_replay);
        assert (reference_underrun == mutant_underrun);
`ifdef NEGATIVE
        assert (reference_data == mutant_data);
`else
        assert (!reference_valid || reference_data == mutant_data);
`endif
    end

endmodule
