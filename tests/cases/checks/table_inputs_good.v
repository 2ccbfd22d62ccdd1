// Sine-table macro whose inputs come from registers without an asynchronous reset

module table_inputs_stage (
    input      clk,
    input      rst_n,
    input      d,
    output reg q
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            q <= 1'b0;
        else
            q <= d;
    end

endmodule

module table_inputs_good (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         request,
    input         request_write,
    input  [7:0]  request_address,
    input  [31:0] request_data,
    input         lookup,
    output [31:0] read_data
);

    // Reset copy, asserted and released at clk edges
    reg [1:0] table_reset;

    always @(posedge clk)
        table_reset <= {table_reset[0], rst_n};

    wire table_rst_n = table_reset[1];

    // Offset counter, two stages from the macro
    reg [7:0] offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            offset <= 8'd0;
        else if (request)
            offset <= offset + 8'd1;
    end

    // Held command
    reg        select_held;
    reg        write_held;
    reg [7:0]  address_held;

    always @(posedge clk) begin
        if (!table_rst_n) begin
            select_held <= 1'b0;
            write_held <= 1'b0;
        end else begin
            select_held <= request;
            write_held <= request_write;
        end
        address_held <= request_address + offset;
    end

    // Write data behind a clock gate
    wire       data_clk;
    reg [31:0] data_held;

    sg13g2_slgcp_1 data_gate (
        .GATE (request),
        .SCE  (scan_en),
        .CLK  (clk),
        .GCLK (data_clk)
    );

    always @(posedge data_clk)
        data_held <= request_data;

    // Lookup stage with its reset tied off
    wire lookup_held;

    table_inputs_stage lookup_stage (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (lookup),
        .q     (lookup_held)
    );

    wire enable = (select_held | lookup_held) & table_rst_n & ~scan_en;

    RM_IHPSG13_1P_256x32_c2_bm_bist memory (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write_held),
        .A_REN       (~write_held),
        .A_ADDR      (address_held),
        .A_DIN       (data_held),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
