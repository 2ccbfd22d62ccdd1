// Quarter-wave table and quadrant fold for the rotator.
// Each rotated channel reads one word, which holds C(i) and S(i), and the
// quadrant p[9:8] swaps and negates them into a signed 17-bit cosine and sine.
// Channels that are not rotated get cosine 1.0 and sine 0, which the rotator
// turns into an exact copy of the input. The register bus reaches the table
// only while rotation is idle, so it never competes with a lookup.
module sine_table (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             lookup,
    input      [9:0]  phase_index,
    input             rotation_idle,
    input             table_access,
    input             table_write,
    input      [7:0]  table_address,
    input      [31:0] table_write_data,
    output            table_error,
    output     [31:0] table_read_data,
    output reg [16:0] cosine,
    output reg [16:0] sine
);

    localparam [16:0] UNITY = 17'd32768;

    // Macro port
    wire        table_open = table_access & rotation_idle;
    wire        read = lookup | (table_open & ~table_write);
    wire        write = table_open & table_write;
    wire [7:0]  address = lookup ? phase_index[7:0] : table_address;
    wire [31:0] read_data;

    assign table_error = table_access & ~rotation_idle;

    sram_256x32 table_memory (
        .clk        (clk),
        .scan_en    (scan_en),
        .read       (read),
        .write      (write),
        .address    (address),
        .write_data (table_write_data),
        .read_data  (read_data)
    );

    // Read data capture, straight from the macro
    reg [31:0] word;
    reg        lookup_1;
    reg        lookup_2;
    reg [1:0]  quadrant_1;
    reg [1:0]  quadrant_2;

    assign table_read_data = word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 32'd0;
            lookup_1 <= 1'b0;
            lookup_2 <= 1'b0;
            quadrant_1 <= 2'd0;
            quadrant_2 <= 2'd0;
        end else begin
            word <= read_data;
            lookup_1 <= lookup;
            lookup_2 <= lookup_1;
            quadrant_1 <= phase_index[9:8];
            quadrant_2 <= quadrant_1;
        end
    end

    // Quadrant fold
    wire [16:0] table_cosine = {1'b0, word[15:0]};
    wire [16:0] table_sine = {1'b0, word[31:16]};
    wire [16:0] cosine_magnitude = quadrant_2[0] ? table_sine : table_cosine;
    wire [16:0] sine_magnitude = quadrant_2[0] ? table_cosine : table_sine;
    wire        cosine_negative = quadrant_2[1] ^ quadrant_2[0];
    wire        sine_negative = quadrant_2[1];
    wire [16:0] cosine_folded = cosine_negative ? -cosine_magnitude : cosine_magnitude;
    wire [16:0] sine_folded = sine_negative ? -sine_magnitude : sine_magnitude;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cosine <= UNITY;
            sine <= 17'd0;
        end else if (lookup_2) begin
            cosine <= cosine_folded;
            sine <= sine_folded;
        end else begin
            cosine <= UNITY;
            sine <= 17'd0;
        end
    end

endmodule
