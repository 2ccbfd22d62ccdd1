diff -ruN a/rtl/delay_model.v b/rtl/delay_model.v
--- a/rtl/delay_model.v
+++ b/rtl/delay_model.v
@@ -4,8 +4,10 @@
 // acceleration for the current frame index, and steps M and the rate together
 // once for every advance. An epoch event copies the shadow registers into a
 // pending set, which replaces the model when the index reaches the switch index
-// that the frame timer named. A step takes two cycles: the first adds the low
-// halves, the second adds the high halves and saturates, or loads the pending set.
+// that the frame timer named. A step takes three cycles: the cycle before the
+// advance adds bits 15:0 of the low halves, the advance cycle adds bits 31:16
+// and decides whether M will saturate, and the third cycle adds the high halves
+// and saturates, or loads the pending set.
 
 module delay_model (
     input         clk,
@@ -17,6 +19,7 @@
     input  [31:0] shadow_offset,
     input         epoch_event,
     input  [15:0] epoch_switch_index,
+    input         advance_next,
     input         advance,
     output [31:0] model_delay,
     output [15:0] model_index,
@@ -34,18 +37,22 @@
     // 512.0 samples in UQ10.22
     localparam [31:0] DELAY_LIMIT = 32'h8000_0000;
 
-    // M in two halves, [65:32] and [31:0], and the rate in [63:32] and [31:0]
+    // M in two halves, [65:32] and [31:0], and the rate in [63:32] and [31:0].
+    // Each low half is summed in two segments, [15:0] and [31:16], with a carry
+    // flop after each.
     reg [33:0] delay_high;
     reg [31:0] delay_low;
     reg [31:0] rate_high;
     reg [31:0] rate_low;
+    reg        delay_lower_carry;
+    reg        rate_lower_carry;
     reg        delay_carry;
     reg        rate_carry;
+    reg        delay_overflow;
     reg [31:0] accel;
     reg [15:0] index;
     reg        tag;
     reg        step_valid;
-    reg        ready;
     reg        low_pulse;
     reg        high_pulse;
     reg        rate_pulse;
@@ -95,17 +102,36 @@
     assign switch_load = step_valid & switch_hit;
     assign pending_high = pending_delay[31] & (|pending_delay[30:0]);
 
-    // Low halves, added in the advance cycle
-    wire [32:0] delay_low_sum;
-    wire [32:0] rate_low_sum;
-
-    assign delay_low_sum = {1'b0, delay_low} + {1'b0, rate_low};
-    assign rate_low_sum = {1'b0, rate_low} + {1'b0, accel};
+    // Low halves, bits 15:0 in the cycle before the advance and bits 31:16 in the advance cycle
+    wire [16:0] delay_lower_sum;
+    wire [16:0] rate_lower_sum;
+    wire [16:0] delay_upper_sum;
+    wire [16:0] rate_upper_sum;
+
+    assign delay_lower_sum = {1'b0, delay_low[15:0]} + {1'b0, rate_low[15:0]};
+    assign rate_lower_sum = {1'b0, rate_low[15:0]} + {1'b0, accel[15:0]};
+    assign delay_upper_sum = {1'b0, delay_low[31:16]} + {1'b0, rate_low[31:16]} + {16'd0, delay_lower_carry};
+    assign rate_upper_sum = {1'b0, rate_low[31:16]} + {1'b0, accel[31:16]} + {16'd0, rate_lower_carry};
+
+    // The step cycle takes its saturation select from a register, decided in
+    // the advance cycle while the high halves hold still. Overflow needs only
+    // the top three bits of M and the carry into bit 31 of the high sum, whose
+    // last gate takes the upper segment's carry.
+    wire        carry_31_generate;
+    wire [30:0] carry_31_unused;
+    wire        carry_31_propagate;
+    wire        carry_31;
+    wire        overflow_next;
+
+    assign {carry_31_generate, carry_31_unused} = {1'b0, delay_high[30:0]} + {1'b0, rate_high[30:0]};
+    assign carry_31_propagate = &(delay_high[30:0] ^ rate_high[30:0]);
+    assign carry_31 = carry_31_generate | (carry_31_propagate & delay_upper_sum[16]);
+    assign overflow_next = ((delay_high[33:31] == 3'b011) & ~rate_high[31] & carry_31)
+                           | ((delay_high[33:31] == 3'b100) & rate_high[31] & ~carry_31);
 
     // High halves with their carries, one bit wider to see overflow
     wire [34:0] delay_high_sum;
     wire [32:0] rate_high_sum;
-    wire        delay_overflow;
     wire        rate_overflow;
     wire        delay_negative;
     wire        rate_negative;
@@ -113,7 +139,6 @@
 
     assign delay_high_sum = {delay_high[33], delay_high} + {{3{rate_high[31]}}, rate_high} + {34'd0, delay_carry};
     assign rate_high_sum = {rate_high[31], rate_high} + {33{accel[31]}} + {32'd0, rate_carry};
-    assign delay_overflow = delay_high_sum[34] ^ delay_high_sum[33];
     assign rate_overflow = rate_high_sum[32] ^ rate_high_sum[31];
     assign delay_negative = delay_high_sum[34];
     assign rate_negative = rate_high_sum[32];
@@ -122,25 +147,38 @@
     assign delay_above = ~delay_high_sum[34] & (delay_high_sum[33] | delay_high_sum[32]
                          | (delay_high_sum[31] & ((|delay_high_sum[30:0]) | (|delay_low))));
 
-    // Accumulator halves, each clocked only when a step writes it. The advance
-    // cycle writes the low halves and the next cycle the high halves. Each half
-    // of M is summed in the edge that replaces the same half of the rate, so M
-    // always takes rate(k-1).
-    wire delay_low_write;
-    wire rate_low_write;
-    wire delay_low_clk;
+    // Accumulator segments, each clocked only when a step writes it. Each
+    // segment of M is summed in the edge that replaces the same segment of the
+    // rate, so M always takes rate(k-1). The high half of M is written at one
+    // edge, because ACTIVE_DELAY reads it in any cycle.
+    wire delay_lower_write;
+    wire delay_upper_write;
+    wire rate_lower_write;
+    wire rate_upper_write;
+    wire delay_lower_clk;
+    wire delay_upper_clk;
     wire delay_high_clk;
-    wire rate_low_clk;
+    wire rate_lower_clk;
+    wire rate_upper_clk;
     wire rate_high_clk;
 
-    assign delay_low_write = advance | (step_valid & (switch_hit | delay_overflow));
-    assign rate_low_write = advance | (step_valid & (switch_hit | rate_overflow));
+    assign delay_lower_write = advance_next | (step_valid & (switch_hit | delay_overflow));
+    assign delay_upper_write = advance | (step_valid & (switch_hit | delay_overflow));
+    assign rate_lower_write = advance_next | (step_valid & (switch_hit | rate_overflow));
+    assign rate_upper_write = advance | (step_valid & (switch_hit | rate_overflow));
 
-    clock_gate delay_low_gate (
+    clock_gate delay_lower_gate (
         .clk       (clk),
-        .enable    (delay_low_write),
+        .enable    (delay_lower_write),
         .scan_en   (scan_en),
-        .gated_clk (delay_low_clk)
+        .gated_clk (delay_lower_clk)
+    );
+
+    clock_gate delay_upper_gate (
+        .clk       (clk),
+        .enable    (delay_upper_write),
+        .scan_en   (scan_en),
+        .gated_clk (delay_upper_clk)
     );
 
     clock_gate delay_high_gate (
@@ -150,11 +188,18 @@
         .gated_clk (delay_high_clk)
     );
 
-    clock_gate rate_low_gate (
+    clock_gate rate_lower_gate (
+        .clk       (clk),
+        .enable    (rate_lower_write),
+        .scan_en   (scan_en),
+        .gated_clk (rate_lower_clk)
+    );
+
+    clock_gate rate_upper_gate (
         .clk       (clk),
-        .enable    (rate_low_write),
+        .enable    (rate_upper_write),
         .scan_en   (scan_en),
-        .gated_clk (rate_low_clk)
+        .gated_clk (rate_upper_clk)
     );
 
     clock_gate rate_high_gate (
@@ -164,17 +209,33 @@
         .gated_clk (rate_high_clk)
     );
 
-    // Outside the advance cycle a low half is clocked only for a switch, which
-    // clears it, or a saturation, which fills it with its limit's low bits.
-    always @(posedge delay_low_clk or negedge rst_n) begin
+    // Outside its sum cycle a low segment is clocked only in the step cycle,
+    // for a switch, which clears it, or a saturation, which fills it with its
+    // limit's low bits. A saturating M has the sign of its old high half. The
+    // selects use step_valid, so that the scheduler's commit only enables the
+    // lower segments' clocks.
+    wire [16:0] delay_low_fill;
+    wire [16:0] rate_low_fill;
+
+    assign delay_low_fill = (switch_hit | delay_high[33]) ? 17'd0 : {1'b0, 16'hFFFF};
+    assign rate_low_fill = (switch_hit | rate_negative) ? 17'd0 : {1'b0, 16'hFFFF};
+
+    always @(posedge delay_lower_clk or negedge rst_n) begin
         if (!rst_n)
-            {delay_carry, delay_low} <= 33'd0;
-        else if (advance)
-            {delay_carry, delay_low} <= delay_low_sum;
-        else if (switch_hit | delay_negative)
-            {delay_carry, delay_low} <= 33'd0;
+            {delay_lower_carry, delay_low[15:0]} <= 17'd0;
+        else if (step_valid)
+            {delay_lower_carry, delay_low[15:0]} <= delay_low_fill;
         else
-            {delay_carry, delay_low} <= {1'b0, 32'hFFFF_FFFF};
+            {delay_lower_carry, delay_low[15:0]} <= delay_lower_sum;
+    end
+
+    always @(posedge delay_upper_clk or negedge rst_n) begin
+        if (!rst_n)
+            {delay_carry, delay_low[31:16]} <= 17'd0;
+        else if (step_valid)
+            {delay_carry, delay_low[31:16]} <= delay_low_fill;
+        else
+            {delay_carry, delay_low[31:16]} <= delay_upper_sum;
     end
 
     always @(posedge delay_high_clk or negedge rst_n) begin
@@ -183,20 +244,27 @@
         else if (switch_hit)
             delay_high <= {2'b00, pending_delay};
         else if (delay_overflow)
-            delay_high <= {delay_negative, {33{~delay_negative}}};
+            delay_high <= {delay_high[33], {33{~delay_high[33]}}};
         else
             delay_high <= delay_high_sum[33:0];
     end
 
-    always @(posedge rate_low_clk or negedge rst_n) begin
+    always @(posedge rate_lower_clk or negedge rst_n) begin
         if (!rst_n)
-            {rate_carry, rate_low} <= 33'd0;
-        else if (advance)
-            {rate_carry, rate_low} <= rate_low_sum;
-        else if (switch_hit | rate_negative)
-            {rate_carry, rate_low} <= 33'd0;
+            {rate_lower_carry, rate_low[15:0]} <= 17'd0;
+        else if (step_valid)
+            {rate_lower_carry, rate_low[15:0]} <= rate_low_fill;
         else
-            {rate_carry, rate_low} <= {1'b0, 32'hFFFF_FFFF};
+            {rate_lower_carry, rate_low[15:0]} <= rate_lower_sum;
+    end
+
+    always @(posedge rate_upper_clk or negedge rst_n) begin
+        if (!rst_n)
+            {rate_carry, rate_low[31:16]} <= 17'd0;
+        else if (step_valid)
+            {rate_carry, rate_low[31:16]} <= rate_low_fill;
+        else
+            {rate_carry, rate_low[31:16]} <= rate_upper_sum;
     end
 
     always @(posedge rate_high_clk or negedge rst_n) begin
@@ -210,6 +278,14 @@
             rate_high <= rate_high_sum[31:0];
     end
 
+    // Overflow of the high sum, registered in the advance cycle
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            delay_overflow <= 1'b0;
+        else
+            delay_overflow <= overflow_next;
+    end
+
     // Index and offset tag
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -250,18 +326,16 @@
         end
     end
 
-    // Step sequence, ready and saturation flags
+    // Step sequence and saturation flags
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             step_valid <= 1'b0;
-            ready <= 1'b1;
             low_pulse <= 1'b0;
             high_pulse <= 1'b0;
             rate_pulse <= 1'b0;
             model_pulse <= 1'b0;
         end else begin
             step_valid <= advance;
-            ready <= ~advance & (ready | step_valid);
             low_pulse <= step_valid & ~switch_hit & delay_negative;
             high_pulse <= step_valid & (switch_hit ? pending_high : delay_above);
             rate_pulse <= step_valid & ~switch_hit & rate_overflow;
@@ -269,7 +343,13 @@
         end
     end
 
-    advance_when_ready : assert property (@(posedge clk) advance |-> ready);
+    wire ready;
+
+    assign ready = ~advance & ~step_valid;
+
+    advance_when_ready : assert property (@(posedge clk) advance_next |-> ready);
+
+    advance_follows : assert property (@(posedge clk) disable iff (!rst_n) advance_next |=> advance);
 
     // M clamped to 0.0 to 512.0 and truncated to UQ10.22
     wire clamp_zero;
diff -ruN a/rtl/delay_path.v b/rtl/delay_path.v
--- a/rtl/delay_path.v
+++ b/rtl/delay_path.v
@@ -54,6 +54,7 @@
     );
 
     // Delay model
+    wire        advance_next;
     wire        advance;
     wire [31:0] model_delay;
     wire        model_tag;
@@ -69,6 +70,7 @@
         .shadow_offset      (shadow_offset),
         .epoch_event        (epoch_event),
         .epoch_switch_index (epoch_switch_index),
+        .advance_next       (advance_next),
         .advance            (advance),
         .model_delay        (model_delay),
         .model_index        (),
@@ -101,6 +103,7 @@
         .model_delay  (model_delay),
         .model_tag    (model_tag),
         .model_ready  (model_ready),
+        .advance_next (advance_next),
         .advance      (advance),
         .slot_cycle   (slot_cycle),
         .next_valid   (next_valid),
diff -ruN a/rtl/frame_scheduler.v b/rtl/frame_scheduler.v
--- a/rtl/frame_scheduler.v
+++ b/rtl/frame_scheduler.v
@@ -17,6 +17,7 @@
     input      [31:0] model_delay,
     input             model_tag,
     input             model_ready,
+    output            advance_next,
     output reg        advance,
 
     output reg [7:0]  slot_cycle,
@@ -123,6 +124,7 @@
     assign commit_normal = commit & ~candidate_replay;
     assign commit_restart = candidate_jump | ~slot_active;
     assign commit_offset = candidate_start[2:0];
+    assign advance_next = commit_normal;
 
     reg        next_normal;
     reg [15:0] next_frame_index;
diff -ruN a/rtl/slope_queue.v b/rtl/slope_queue.v
--- a/rtl/slope_queue.v
+++ b/rtl/slope_queue.v
@@ -28,6 +28,7 @@
     reg [2:0]          read_pointer;
     reg [3:0]          count;
     reg                spectrum_taken;
+    reg                head_tag_held;
 
     wire empty = (count == 4'd0);
     wire full = (count == DEPTH);
@@ -35,7 +36,7 @@
     wire store = push & (~full | pop);
 
     assign head_value = entries[32*read_pointer +: 32];
-    assign head_tag = tags[read_pointer];
+    assign head_tag = head_tag_held;
     assign channel_take = channel_valid & (channel_first ? ~empty : spectrum_taken);
     assign event_drop = channel_valid & channel_first & empty;
     assign event_overflow = push & ~store;
@@ -87,6 +88,23 @@
         end
     end
 
+    // Head entry's tag, held in a register so that the offset select at channel
+    // 0 does not wait for the read pointer's decode. A push into the entry that
+    // becomes the head is passed on at once. It addresses the table, so it is
+    // cleared at a clk edge.
+    wire [2:0] read_pointer_next;
+
+    assign read_pointer_next = pop ? read_pointer + 3'd1 : read_pointer;
+
+    always @(posedge clk) begin
+        if (!sync_rst_n)
+            head_tag_held <= 1'b0;
+        else if (store & (write_pointer == read_pointer_next))
+            head_tag_held <= push_tag;
+        else
+            head_tag_held <= tags[read_pointer_next];
+    end
+
     // Whether the spectrum now arriving found its slope
     always @(posedge clk) begin
         if (!sync_rst_n)
