// APB slave against its copy whose request_address loads in every state but IDLE, under the APB
// rules for the master and the four-phase rules for the clk side
module request_address_proof (
    input         pclk,
    input         rst_n,
    input  [15:0] apb_addr,
    input         apb_sel,
    input         apb_enable,
    input         apb_write,
    input  [31:0] apb_wdata,
    input         domain_ready,
    input         acknowledge,
    input  [31:0] response_data,
    input         response_error
);

    wire [31:0] reference_rdata;
    wire        reference_ready;
    wire        reference_slverr;
    wire        reference_request;
    wire        reference_request_write;
    wire [13:0] reference_request_address;
    wire [31:0] reference_request_data;

    wire [31:0] mutant_rdata;
    wire        mutant_ready;
    wire        mutant_slverr;
    wire        mutant_request;
    wire        mutant_request_write;
    wire [13:0] mutant_request_address;
    wire [31:0] mutant_request_data;

    apb_slave_reference reference (
        .pclk            (pclk),
        .rst_n           (rst_n),
        .apb_addr        (apb_addr),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (reference_rdata),
        .apb_ready       (reference_ready),
        .apb_slverr      (reference_slverr),
        .domain_ready    (domain_ready),
        .request         (reference_request),
        .request_write   (reference_request_write),
        .request_address (reference_request_address),
        .request_data    (reference_request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    apb_slave_mutant mutant (
        .pclk            (pclk),
        .rst_n           (rst_n),
        .apb_addr        (apb_addr),
        .apb_sel         (apb_sel),
        .apb_enable      (apb_enable),
        .apb_write       (apb_write),
        .apb_wdata       (apb_wdata),
        .apb_rdata       (mutant_rdata),
        .apb_ready       (mutant_ready),
        .apb_slverr      (mutant_slverr),
        .domain_ready    (domain_ready),
        .request         (mutant_request),
        .request_write   (mutant_request_write),
        .request_address (mutant_request_address),
        .request_data    (mutant_request_data),
        .acknowledge     (acknowledge),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    // The clk domain as the APB side sees it, two stages late like the slave's own synchronizer
    reg ready_first;
    reg ready_seen;

    always @(posedge pclk or negedge rst_n) begin
        if (!rst_n) begin
            ready_first <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            ready_first <= domain_ready;
            ready_seen <= ready_first;
        end
    end

    // A clk-domain reset lasts far longer than a few pclk cycles (2,048 clk cycles at least)
    reg [2:0] low_count;

    always @(posedge pclk) begin
        if (domain_ready)
            low_count <= 3'd0;
        else if (low_count != 3'd7)
            low_count <= low_count + 3'd1;
    end

    always @(posedge pclk) begin
        if ($initstate) begin
            assume (!rst_n);
            assume (low_count == 3'd7);
        end else begin
            if (domain_ready && !$past(domain_ready))
                assume ($past(low_count) == 3'd7);

            // The acknowledge rises only while the request is up, and falls only once it is down or
            // when a clk-domain reset clears it
            if (acknowledge && !$past(acknowledge))
                assume ($past(reference_request));
            if (!acknowledge && $past(acknowledge))
                assume (!$past(reference_request) || !domain_ready);

            // APB: an access phase follows every setup phase, and a transfer holds its select, direction,
            // address and data until the access phase that ends it. The negative case lets the address move.
            if (rst_n && $past(rst_n) && $past(apb_sel) && !($past(apb_enable) && $past(reference_ready))) begin
                assume (apb_sel);
                assume (apb_enable);
                assume (apb_write == $past(apb_write));
                assume (apb_wdata == $past(apb_wdata));
`ifndef NEGATIVE
                assume (apb_addr == $past(apb_addr));
`endif
            end
            if (apb_enable)
                assume (apb_sel && $past(apb_sel) && !($past(apb_enable) && $past(reference_ready)));
        end
    end

    // The responses agree in every cycle. The bridge takes the held request only at its issue, while
    // the request is up and the clk domain is out of reset, so that is where the held words must agree.
    always @(*) begin
        assert (reference_rdata == mutant_rdata);
        assert (reference_ready == mutant_ready);
        assert (reference_slverr == mutant_slverr);
        assert (reference_request == mutant_request);
        if (reference_request && ready_seen) begin
            assert (reference_request_write == mutant_request_write);
            assert (reference_request_address == mutant_request_address);
            assert (reference_request_data == mutant_request_data);
        end
    end

endmodule
