// Frame scheduler against its mutated copy, with slot_next from the frame timer through the lane's
// register as in penola_lane. The negative case starts both copies in any one state instead of in
// reset, with the mutated register agreeing too. Both copies bring out
// their registers (all but the mutated one, as probe_state) and the few signals that the invariants
// below name, which the induction needs.
`include "revision.vh"

module scheduler_proof (
    input         clk,
    input         rst_n,
    input         sample_valid0,
    input         epoch,
    input  [23:0] beat_count,
    input  [31:0] model_delay,
    input         model_ready,
    input         model_tag,
    input         read_issued
);

    wire       slot_pulse;
    wire [7:0] slot_count;
    reg        lane_slot_next;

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
        .epoch_seen         (),
        .probe_slot_count   (slot_count)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lane_slot_next <= 1'b0;
        else
            lane_slot_next <= slot_pulse;
    end

    wire slot_next = lane_slot_next;

    wire        reference_advance;
    wire [7:0]  reference_slot_cycle;
    wire        reference_next_valid;
    wire [2:0]  reference_next_offset;
    wire        reference_next_restart;
    wire        reference_next_replay;
    wire        reference_read_pending;
    wire [8:0]  reference_read_address;
    wire        reference_slope_push;
    wire [31:0] reference_slope_value;
    wire [15:0] reference_frame_index;
    wire [9:0]  reference_used_delay;
    wire        reference_event_defer;
    wire        reference_advance_next;
    wire        reference_slope_tag;
    wire [`STATE_WIDTH-1:0] reference_state;
    wire        reference_decided;
    wire        reference_slot_normal;
    wire        reference_next_normal;
    wire [1:0]  reference_replay_count;
    wire [9:0]  reference_replay_delay;
    wire [9:0]  reference_frame_delay;
    wire [9:0]  reference_pending_delay;
    wire [9:0]  reference_next_delay;

    wire        mutant_advance;
    wire [7:0]  mutant_slot_cycle;
    wire        mutant_next_valid;
    wire [2:0]  mutant_next_offset;
    wire        mutant_next_restart;
    wire        mutant_next_replay;
    wire        mutant_read_pending;
    wire [8:0]  mutant_read_address;
    wire        mutant_slope_push;
    wire [31:0] mutant_slope_value;
    wire [15:0] mutant_frame_index;
    wire [9:0]  mutant_used_delay;
    wire        mutant_event_defer;
    wire        mutant_advance_next;
    wire        mutant_slope_tag;
    wire [`STATE_WIDTH-1:0] mutant_state;
    wire        mutant_decided;
    wire        mutant_slot_normal;
    wire        mutant_next_normal;
    wire [1:0]  mutant_replay_count;
    wire [9:0]  mutant_replay_delay;
    wire [9:0]  mutant_frame_delay;
    wire [9:0]  mutant_pending_delay;
    wire [9:0]  mutant_next_delay;

    frame_scheduler_reference reference (
        .clk          (clk),
        .rst_n        (rst_n),
        .slot_next    (slot_next),
        .beat_count   (beat_count),
        .model_delay  (model_delay),
        .model_ready  (model_ready),
`ifdef REVISION_B
        .model_tag    (model_tag),
        .slope_tag    (reference_slope_tag),
`endif
`ifdef SPEED_GRADE
        .advance_next (reference_advance_next),
`endif
        .advance      (reference_advance),
        .slot_cycle   (reference_slot_cycle),
        .next_valid   (reference_next_valid),
        .next_offset  (reference_next_offset),
        .next_restart (reference_next_restart),
        .next_replay  (reference_next_replay),
        .read_pending (reference_read_pending),
        .read_address (reference_read_address),
        .read_issued  (read_issued),
        .slope_push   (reference_slope_push),
        .slope_value  (reference_slope_value),
        .frame_index  (reference_frame_index),
        .used_delay   (reference_used_delay),
        .event_defer  (reference_event_defer),
        .probe_state         (reference_state),
        .probe_decided       (reference_decided),
        .probe_slot_normal   (reference_slot_normal),
        .probe_next_normal   (reference_next_normal),
        .probe_replay_count  (reference_replay_count),
        .probe_replay_delay  (reference_replay_delay),
        .probe_frame_delay   (reference_frame_delay),
        .probe_pending_delay (reference_pending_delay),
        .probe_next_delay    (reference_next_delay)
    );

    frame_scheduler_mutant mutant (
        .clk          (clk),
        .rst_n        (rst_n),
        .slot_next    (slot_next),
        .beat_count   (beat_count),
        .model_delay  (model_delay),
        .model_ready  (model_ready),
`ifdef REVISION_B
        .model_tag    (model_tag),
        .slope_tag    (mutant_slope_tag),
`endif
`ifdef SPEED_GRADE
        .advance_next (mutant_advance_next),
`endif
        .advance      (mutant_advance),
        .slot_cycle   (mutant_slot_cycle),
        .next_valid   (mutant_next_valid),
        .next_offset  (mutant_next_offset),
        .next_restart (mutant_next_restart),
        .next_replay  (mutant_next_replay),
        .read_pending (mutant_read_pending),
        .read_address (mutant_read_address),
        .read_issued  (read_issued),
        .slope_push   (mutant_slope_push),
        .slope_value  (mutant_slope_value),
        .frame_index  (mutant_frame_index),
        .used_delay   (mutant_used_delay),
        .event_defer  (mutant_event_defer),
        .probe_state         (mutant_state),
        .probe_decided       (mutant_decided),
        .probe_slot_normal   (mutant_slot_normal),
        .probe_next_normal   (mutant_next_normal),
        .probe_replay_count  (mutant_replay_count),
        .probe_replay_delay  (mutant_replay_delay),
        .probe_frame_delay   (mutant_frame_delay),
        .probe_pending_delay (mutant_pending_delay),
        .probe_next_delay    (mutant_next_delay)
    );

    always @(*) begin
        if ($initstate) begin
`ifdef NEGATIVE
            assume (reference_state == mutant_state);
            assume (reference_decided == mutant_decided);
            assume (reference_next_delay == mutant_next_delay);
`else
            assume (!rst_n);
`endif
        end
    end

    always @(*) begin
        assert (reference_advance == mutant_advance);
        assert (reference_slot_cycle == mutant_slot_cycle);
        assert (reference_next_valid == mutant_next_valid);
        assert (reference_next_offset == mutant_next_offset);
        assert (reference_next_restart == mutant_next_restart);
        assert (reference_next_replay == mutant_next_replay);
        assert (reference_read_pending == mutant_read_pending);
        assert (reference_read_address == mutant_read_address);
        assert (reference_slope_push == mutant_slope_push);
        assert (reference_slope_value == mutant_slope_value);
        assert (reference_frame_index == mutant_frame_index);
        assert (reference_used_delay == mutant_used_delay);
        assert (reference_event_defer == mutant_event_defer);
`ifdef REVISION_B
        assert (reference_slope_tag == mutant_slope_tag);
`endif
`ifdef SPEED_GRADE
        assert (reference_advance_next == mutant_advance_next);
`endif
        assert (reference_state == mutant_state);
    end

`ifndef NEGATIVE
    // The slot counter runs with the frame timer's, and slot_next comes at its cycle 255
    always @(*) begin
        assert (reference_slot_cycle == slot_count);
        assert (slot_pulse == (slot_count == 8'd254));
        assert (lane_slot_next == (slot_count == 8'd255));
    end

    // A normal slot follows a normal commit, which clears decided, and the decision at cycle 64
    // sets it only after reading it
    always @(*) begin
        if (reference_slot_normal && reference_slot_cycle <= 8'd64)
            assert (!reference_decided);
        if (reference_slot_cycle >= 8'd225 && reference_next_valid && reference_next_normal)
            assert (!reference_decided);
`ifdef MUTANT_decided_after_decision
        assert (!mutant_decided || reference_decided);
`endif
`ifdef MUTANT_commit_next_delay
        // From the commit to the slot's end both copies hold the committed delay, because replays
        // wait at the step's delay and a commit leaves the next candidate's delay as it was
        if (reference_replay_count != 2'd0) begin
            assert (reference_replay_delay == reference_frame_delay);
            assert (reference_decided);
        end
        if (reference_slot_cycle >= 8'd225) begin
            assert (mutant_next_delay == reference_next_delay);
            assert (reference_pending_delay == reference_next_delay);
        end
`endif
    end
`endif

endmodule
