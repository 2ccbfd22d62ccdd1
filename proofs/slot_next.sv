// The lane's slot_next register, as in penola_lane, against the same register without its reset.
// The clock is a signal here, so that rst_n can rise and fall between its edges.
module slot_next_proof (
    input clk,
    input rst_n,
    input sample_valid0,
    input epoch
);

    wire slot_pulse;

    frame_timer timer (
        .clk                (clk),
        .rst_n              (rst_n),
        .sample_valid0      (sample_valid0),
        .epoch              (epoch),
        .slot_pulse         (slot_pulse),
        .epoch_event        (),
        .epoch_switch_index (),
        .input_frame        (),
        .last_switch_index  (),
        .epoch_seen         ()
    );

    reg reference_slot_next;
    reg mutant_slot_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reference_slot_next <= 1'b0;
        else
            reference_slot_next <= slot_pulse;
    end

    always @(posedge clk)
        mutant_slot_next <= slot_pulse;

    // Rising clk edges seen since rst_n fell, up to two
    reg       clk_before;
    reg [1:0] edges_in_reset;

    always @($global_clock) begin
        clk_before <= clk;
        if (rst_n)
            edges_in_reset <= 2'd0;
        else if (clk && !clk_before && edges_in_reset != 2'd2)
            edges_in_reset <= edges_in_reset + 2'd1;
    end

    // Start in reset. The interface's minimum rst_n of 2,048 cycles holds it over at least two
    // rising edges, which the negative case leaves out.
    always @($global_clock) begin
        if ($initstate) begin
            assume (!rst_n);
            assume (edges_in_reset == 2'd0);
            assume (!clk_before);
        end
`ifndef NEGATIVE
        else if (rst_n && !$past(rst_n))
            assume (edges_in_reset == 2'd2);
`endif
    end

    // Every reader of slot_next is reset by the same rst_n, so only cycles out of reset count.
    always @(*) begin
        if (rst_n)
            assert (reference_slot_next == mutant_slot_next);
    end

endmodule
