// Frame scheduler
//
// Chooses each slot's frame: a pending replay, else the next normal frame once
// all its samples are in, else nothing. At cycle 64 of the slot that sends
// normal frame k-1 it compares floor(M(k)) with the delay in use and takes a
// step (three replays, then frame k at the new delay) or defers it when the
// replays are no longer wholly in the buffer. The next slot's frame is
// committed at cycle 224, which queues its read segment and its slope. The
// read pointer either runs on or jumps to the segment's precomputed start.

module frame_scheduler (
    input             clk,
    input             rst_n,
    input             slot_next,
    input      [23:0] beat_count,

    input      [31:0] model_delay,
    input             model_ready,
    output reg        advance,

    output reg [7:0]  slot_cycle,
    output reg        next_valid,
    output reg [2:0]  next_offset,
    output reg        next_restart,
    output reg        next_replay,

    output            read_pending,
    output reg [8:0]  read_address,
    input             read_issued,

    output reg        slope_push,
    output reg [31:0] slope_value,
    output reg [15:0] frame_index,
    output reg [9:0]  used_delay,
    output reg        event_defer
);

    localparam [7:0]  DECISION_CYCLE = 8'd64;
    localparam [7:0]  COMMIT_CYCLE = 8'd224;
    localparam [24:0] HISTORY_LIMIT = 25'd3584;

    // Slot counter, aligned to the frame timer on every slot_next
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cycle <= 8'd0;
        end else if (slot_next) begin
            slot_cycle <= 8'd0;
        end else begin
            slot_cycle <= slot_cycle + 8'd1;
        end
    end

    // Samples received, W
    wire [24:0] received;

    assign received = {beat_count, 1'b0};

    // Scheduler state
    reg [15:0] next_index;
    reg [9:0]  previous_delay;
    reg [9:0]  frame_delay;
    reg        decided;
    reg [1:0]  replay_count;
    reg [9:0]  replay_delay;
    reg [1:0]  reset_count;
    reg        slot_active;
    reg        slot_normal;

    // Candidate for the next slot, registered, then its last sample, then its readiness
    reg [15:0] candidate_index;
    reg [9:0]  candidate_delay;
    reg        candidate_replay;
    reg        candidate_jump;
    reg [24:0] candidate_end;
    reg [11:0] candidate_start;
    reg        candidate_ready;

    wire        pending_replay;
    wire [15:0] pending_index;
    wire [9:0]  pending_delay;
    // Only the sign of the margin is used, so its low bits are left unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [24:0] ready_margin;
    /* verilator lint_on UNUSEDSIGNAL */

    assign pending_replay = replay_count != 2'd0;
    assign pending_index = pending_replay ? (next_index - {14'd0, replay_count}) : next_index;
    assign pending_delay = pending_replay ? replay_delay : frame_delay;
    assign ready_margin = received - candidate_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_index <= 16'd0;
            candidate_delay <= 10'd0;
            candidate_replay <= 1'b0;
            candidate_jump <= 1'b0;
            candidate_end <= 25'd0;
            candidate_start <= 12'd0;
            candidate_ready <= 1'b0;
        end else begin
            candidate_index <= pending_index;
            candidate_delay <= pending_delay;
            candidate_replay <= pending_replay;
            candidate_jump <= replay_count == 2'd3;
            candidate_end <= {candidate_index + 16'd1, 9'd0} - {15'd0, candidate_delay};
            candidate_start <= {candidate_index[2:0], 9'd0} - {2'd0, candidate_delay};
            candidate_ready <= ~ready_margin[24];
        end
    end

    // Commit at cycle 224
    reg         segment_pending;
    wire        commit_cycle;
    wire        commit;
    wire        commit_normal;
    wire        commit_restart;
    wire [2:0]  commit_offset;

    assign commit_cycle = slot_cycle == COMMIT_CYCLE;
    assign commit = commit_cycle & candidate_ready & ~segment_pending;
    assign commit_normal = commit & ~candidate_replay;
    assign commit_restart = candidate_jump | ~slot_active;
    assign commit_offset = candidate_start[2:0];

    reg        next_normal;
    reg [15:0] next_frame_index;
    reg [9:0]  next_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_offset <= 3'd0;
            next_restart <= 1'b0;
            next_replay <= 1'b0;
            next_normal <= 1'b0;
            next_frame_index <= 16'd0;
            next_delay <= 10'd0;
        end else if (commit_cycle) begin
            next_valid <= commit;
            next_offset <= commit_offset;
            next_restart <= commit_restart;
            next_replay <= candidate_replay | (reset_count != 2'd3);
            next_normal <= ~candidate_replay;
            next_frame_index <= candidate_index;
            next_delay <= candidate_delay;
        end
    end

    // Slope r = M - D_used, pushed as 2r mod 2^32. A replay pushes the slope
    // of the frame that follows it, because its spectrum is never rotated.
    wire [8:0] residual_integer;

    assign residual_integer = model_delay[30:22] - candidate_delay[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slope_push <= 1'b0;
            slope_value <= 32'd0;
            advance <= 1'b0;
        end else begin
            slope_push <= commit;
            advance <= commit_normal;
            if (commit) begin
                slope_value <= {residual_integer, model_delay[21:0], 1'b0};
            end
        end
    end

    model_ready_at_commit : assert property (@(posedge clk) commit |-> model_ready);

    normal_frame_decided : assert property (@(posedge clk) commit_normal |-> decided);

    // Frame sent in the slot that starts now
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            slot_normal <= 1'b0;
            frame_index <= 16'd0;
            used_delay <= 10'd0;
        end else if (slot_next) begin
            slot_active <= next_valid;
            slot_normal <= next_valid & next_normal;
            if (next_valid & next_normal) begin
                frame_index <= next_frame_index;
            end
            if (next_valid) begin
                used_delay <= next_delay;
            end
        end
    end

    // Step decision, three cycles from cycle 64
    reg        decision_first;
    reg        decision_second;
    reg [9:0]  step_delay;
    reg [24:0] history_received;
    reg [24:0] history_start;
    reg [24:0] history_need;
    reg        step_differs;

    wire [15:0] oldest_replay;

    assign oldest_replay = next_index - 16'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_first <= 1'b0;
            decision_second <= 1'b0;
            step_delay <= 10'd0;
            history_received <= 25'd0;
            history_start <= 25'd0;
            history_need <= 25'd0;
            step_differs <= 1'b0;
        end else begin
            decision_first <= (slot_cycle == DECISION_CYCLE) & slot_normal & ~decided;
            decision_second <= decision_first;
            if (slot_cycle == DECISION_CYCLE) begin
                step_delay <= model_delay[31:22];
                history_received <= received;
                history_start <= {oldest_replay, 9'd0};
            end
            if (decision_first) begin
                history_need <= history_received - history_start + {15'd0, step_delay};
                step_differs <= step_delay != previous_delay;
            end
        end
    end

    model_ready_at_decision : assert property (@(posedge clk) ((slot_cycle == DECISION_CYCLE) & slot_normal & ~decided) |-> model_ready);

    wire step_taken;
    wire step_deferred;

    assign step_taken = decision_second & step_differs & (history_need <= HISTORY_LIMIT);
    assign step_deferred = decision_second & step_differs & (history_need > HISTORY_LIMIT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= 16'd0;
            previous_delay <= 10'd0;
            frame_delay <= 10'd0;
            decided <= 1'b1;
            replay_count <= 2'd0;
            replay_delay <= 10'd0;
            reset_count <= 2'd0;
            event_defer <= 1'b0;
        end else begin
            event_defer <= step_deferred;
            if (commit_normal) begin
                next_index <= next_index + 16'd1;
                previous_delay <= frame_delay;
                decided <= 1'b0;
                if (reset_count != 2'd3) begin
                    reset_count <= reset_count + 2'd1;
                end
            end else if (commit) begin
                replay_count <= replay_count - 2'd1;
            end else if (decision_second) begin
                decided <= 1'b1;
                if (step_taken) begin
                    replay_count <= 2'd3;
                    replay_delay <= step_delay;
                    frame_delay <= step_delay;
                end else if (step_deferred) begin
                    frame_delay <= previous_delay;
                end else begin
                    frame_delay <= step_delay;
                end
            end
        end
    end

    // Read pointer and the segment queued behind it. The segment's start is
    // ready long before the pointer gets there, so the boundary is one mux.
    reg [6:0] remaining;
    reg       segment_restart;
    reg [8:0] segment_start;
    reg [6:0] segment_words;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_pending <= 1'b0;
            segment_restart <= 1'b0;
            segment_start <= 9'd0;
            segment_words <= 7'd0;
        end else if (commit) begin
            segment_pending <= 1'b1;
            segment_restart <= commit_restart;
            segment_start <= candidate_start[11:3];
            segment_words <= (commit_restart & (commit_offset != 3'd0)) ? 7'd65 : 7'd64;
        end else if ((remaining == 7'd0) & ~read_issued) begin
            segment_pending <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 9'd0;
            remaining <= 7'd0;
        end else if (read_issued) begin
            read_address <= read_address + 9'd1;
            remaining <= remaining - 7'd1;
        end else if ((remaining == 7'd0) & segment_pending) begin
            if (segment_restart) begin
                read_address <= segment_start;
            end
            remaining <= segment_words;
        end
    end

    assign read_pending = remaining != 7'd0;

endmodule
