// Reset synchronizer: asynchronous assert, release after two clock stages

module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    wire released;

    sync_cell release_sync (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // In test mode the reset pin drives the domain directly, so scan controls it.
    assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
