// Phase slopes of the frames sent, waiting for their spectra.
// A slope is pushed for every frame sent and popped by the spectrum_first of
// its spectrum. A spectrum that finds the queue empty is not taken, and none of
// its channels are until the next spectrum_first that finds a slope.
module slope_queue (
    input             clk,
    input             rst_n,
    input             sync_rst_n,
    input             scan_en,
    input             push,
    input      [31:0] push_value,
    input             channel_valid,
    input             channel_first,
    output            channel_take,
    output     [31:0] head_value,
    output            event_drop,
    output            event_overflow
);

    localparam DEPTH = 8;

    reg [32*DEPTH-1:0] entries;
    reg [2:0]          write_pointer;
    reg [2:0]          read_pointer;
    reg [3:0]          count;
    reg                spectrum_taken;

    wire empty = (count == 4'd0);
    wire full = (count == DEPTH);
    wire pop = channel_valid & channel_first & ~empty;
    wire store = push & (~full | pop);

    assign head_value = entries[32*read_pointer +: 32];
    assign channel_take = channel_valid & (channel_first ? ~empty : spectrum_taken);
    assign event_drop = channel_valid & channel_first & empty;
    assign event_overflow = push & ~store;

    // Entry bank, clocked only on a push
    wire entry_clk;

    clock_gate entry_gate (
        .clk       (clk),
        .enable    (store),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    genvar entry;

    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : slot
            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    entries[32*entry +: 32] <= 32'd0;
                else if (write_pointer == entry)
                    entries[32*entry +: 32] <= push_value;
            end
        end
    endgenerate

    // Pointers and occupancy, cleared at a clk edge because they decide the table's lookups
    always @(posedge clk) begin
        if (!sync_rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (store)
                write_pointer <= write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer + 3'd1;
            if (store & ~pop)
                count <= count + 4'd1;
            else if (pop & ~store)
                count <= count - 4'd1;
        end
    end

    // Whether the spectrum now arriving found its slope
    always @(posedge clk) begin
        if (!sync_rst_n)
            spectrum_taken <= 1'b0;
        else if (channel_valid & channel_first)
            spectrum_taken <= ~empty;
    end

endmodule
