diff -ruN a/rtl/apb_slave.v b/rtl/apb_slave.v
--- a/rtl/apb_slave.v
+++ b/rtl/apb_slave.v
@@ -30,7 +30,7 @@
 );
 
     localparam [15:0] IDENTITY = 16'hD5C0;
-    localparam [7:0]  REVISION = 8'h0A;
+    localparam [7:0]  REVISION = 8'h0B;
     localparam [7:0]  LANE_COUNT = LANES[7:0];
 
     localparam [2:0] SETTLE_0 = 3'd0;
diff -ruN a/rtl/delay_model.v b/rtl/delay_model.v
--- a/rtl/delay_model.v
+++ b/rtl/delay_model.v
@@ -1,135 +1,292 @@
 // Delay model
 //
-// Holds the lane's delay and rate for the current frame index and steps them
+// Holds the lane's model delay M (SQ12.54, unclamped), rate (SQ10.54) and
+// acceleration for the current frame index, and steps M and the rate together
 // once for every advance. An epoch event copies the shadow registers into a
 // pending set, which replaces the model when the index reaches the switch index
-// that the frame timer named. A step takes two cycles: the first adds the rate,
-// the second saturates the sum or loads the pending set.
+// that the frame timer named. A step takes two cycles: the first adds the low
+// halves, the second adds the high halves and saturates, or loads the pending set.
 
 module delay_model (
     input         clk,
     input         rst_n,
+    input         scan_en,
     input  [31:0] shadow_delay,
     input  [31:0] shadow_rate,
+    input  [31:0] shadow_accel,
+    input  [31:0] shadow_offset,
     input         epoch_event,
     input  [15:0] epoch_switch_index,
     input         advance,
     output [31:0] model_delay,
     output [15:0] model_index,
+    output        model_tag,
     output        model_ready,
+    output        offset_write,
+    output        offset_holder,
+    output [31:0] offset_value,
     output        saturate_low,
-    output        saturate_high
+    output        saturate_high,
+    output        saturate_rate,
+    output        saturate_model
 );
 
     // 512.0 samples in UQ10.22
     localparam [31:0] DELAY_LIMIT = 32'h8000_0000;
 
-    reg [31:0] delay;
-    reg [31:0] rate;
+    // M in two halves, [65:32] and [31:0], and the rate in [63:32] and [31:0]
+    reg [33:0] delay_high;
+    reg [31:0] delay_low;
+    reg [31:0] rate_high;
+    reg [31:0] rate_low;
+    reg        delay_carry;
+    reg        rate_carry;
+    reg [31:0] accel;
     reg [15:0] index;
+    reg        tag;
+    reg        step_valid;
     reg        ready;
     reg        low_pulse;
     reg        high_pulse;
+    reg        rate_pulse;
+    reg        model_pulse;
 
     reg [31:0] pending_delay;
     reg [31:0] pending_rate;
+    reg [31:0] pending_accel;
+    reg [31:0] pending_offset;
     reg [15:0] pending_index;
     reg        pending_valid;
 
-    reg [33:0] sum;
-    reg        step_valid;
+    // Pending set, clocked only on an epoch event
+    wire pending_clk;
 
-    // Pending set
-    always @(posedge clk or negedge rst_n) begin
+    clock_gate pending_gate (
+        .clk       (clk),
+        .enable    (epoch_event),
+        .scan_en   (scan_en),
+        .gated_clk (pending_clk)
+    );
+
+    always @(posedge pending_clk or negedge rst_n) begin
         if (!rst_n) begin
             pending_delay <= 32'd0;
             pending_rate <= 32'd0;
+            pending_accel <= 32'd0;
+            pending_offset <= 32'd0;
             pending_index <= 16'd0;
-        end else if (epoch_event) begin
+        end else begin
             pending_delay <= shadow_delay;
             pending_rate <= shadow_rate;
+            pending_accel <= shadow_accel;
+            pending_offset <= shadow_offset;
             pending_index <= epoch_switch_index;
         end
     end
 
-    // Stage 1: delay plus signed rate
-    always @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            sum <= 34'd0;
-            step_valid <= 1'b0;
-        end else begin
-            step_valid <= advance;
-            if (advance) begin
-                sum <= {2'b00, delay} + {{2{rate[31]}}, rate};
-            end
-        end
-    end
-
-    // Stage 2: switch or saturate
+    // Switch test
     wire [15:0] next_index;
     wire        switch_hit;
-    wire        sum_low;
-    wire        sum_high;
+    wire        switch_load;
     wire        pending_high;
-    wire [31:0] pending_limited;
 
     assign next_index = index + 16'd1;
     assign switch_hit = pending_valid & (next_index == pending_index);
-    assign sum_low = sum[33];
-    assign sum_high = ~sum[33] & (sum[32] | (sum[31] & (|sum[30:0])));
+    assign switch_load = step_valid & switch_hit;
     assign pending_high = pending_delay[31] & (|pending_delay[30:0]);
-    assign pending_limited = pending_delay[31] ? DELAY_LIMIT : pending_delay;
 
+    // Low halves, added in the advance cycle
+    wire [32:0] delay_low_sum;
+    wire [32:0] rate_low_sum;
+
+    assign delay_low_sum = {1'b0, delay_low} + {1'b0, rate_low};
+    assign rate_low_sum = {1'b0, rate_low} + {1'b0, accel};
+
+    // High halves with their carries, one bit wider to see overflow
+    wire [34:0] delay_high_sum;
+    wire [32:0] rate_high_sum;
+    wire        delay_overflow;
+    wire        rate_overflow;
+    wire        delay_negative;
+    wire        rate_negative;
+    wire        delay_above;
+
+    assign delay_high_sum = {delay_high[33], delay_high} + {{3{rate_high[31]}}, rate_high} + {34'd0, delay_carry};
+    assign rate_high_sum = {rate_high[31], rate_high} + {33{accel[31]}} + {32'd0, rate_carry};
+    assign delay_overflow = delay_high_sum[34] ^ delay_high_sum[33];
+    assign rate_overflow = rate_high_sum[32] ^ rate_high_sum[31];
+    assign delay_negative = delay_high_sum[34];
+    assign rate_negative = rate_high_sum[32];
+
+    // New M above 512.0, saturated or not
+    assign delay_above = ~delay_high_sum[34] & (delay_high_sum[33] | delay_high_sum[32]
+                         | (delay_high_sum[31] & ((|delay_high_sum[30:0]) | (|delay_low))));
+
+    // Accumulator halves, each clocked only when a step writes it. The advance
+    // cycle writes the low halves and the next cycle the high halves. Each half
+    // of M is summed in the edge that replaces the same half of the rate, so M
+    // always takes rate(k-1).
+    wire delay_low_write;
+    wire rate_low_write;
+    wire delay_low_clk;
+    wire delay_high_clk;
+    wire rate_low_clk;
+    wire rate_high_clk;
+
+    assign delay_low_write = advance | (step_valid & (switch_hit | delay_overflow));
+    assign rate_low_write = advance | (step_valid & (switch_hit | rate_overflow));
+
+    clock_gate delay_low_gate (
+        .clk       (clk),
+        .enable    (delay_low_write),
+        .scan_en   (scan_en),
+        .gated_clk (delay_low_clk)
+    );
+
+    clock_gate delay_high_gate (
+        .clk       (clk),
+        .enable    (step_valid),
+        .scan_en   (scan_en),
+        .gated_clk (delay_high_clk)
+    );
+
+    clock_gate rate_low_gate (
+        .clk       (clk),
+        .enable    (rate_low_write),
+        .scan_en   (scan_en),
+        .gated_clk (rate_low_clk)
+    );
+
+    clock_gate rate_high_gate (
+        .clk       (clk),
+        .enable    (step_valid),
+        .scan_en   (scan_en),
+        .gated_clk (rate_high_clk)
+    );
+
+    // Outside the advance cycle a low half is clocked only for a switch, which
+    // clears it, or a saturation, which fills it with its limit's low bits.
+    always @(posedge delay_low_clk or negedge rst_n) begin
+        if (!rst_n)
+            {delay_carry, delay_low} <= 33'd0;
+        else if (advance)
+            {delay_carry, delay_low} <= delay_low_sum;
+        else if (switch_hit | delay_negative)
+            {delay_carry, delay_low} <= 33'd0;
+        else
+            {delay_carry, delay_low} <= {1'b0, 32'hFFFF_FFFF};
+    end
+
+    always @(posedge delay_high_clk or negedge rst_n) begin
+        if (!rst_n)
+            delay_high <= 34'd0;
+        else if (switch_hit)
+            delay_high <= {2'b00, pending_delay};
+        else if (delay_overflow)
+            delay_high <= {delay_negative, {33{~delay_negative}}};
+        else
+            delay_high <= delay_high_sum[33:0];
+    end
+
+    always @(posedge rate_low_clk or negedge rst_n) begin
+        if (!rst_n)
+            {rate_carry, rate_low} <= 33'd0;
+        else if (advance)
+            {rate_carry, rate_low} <= rate_low_sum;
+        else if (switch_hit | rate_negative)
+            {rate_carry, rate_low} <= 33'd0;
+        else
+            {rate_carry, rate_low} <= {1'b0, 32'hFFFF_FFFF};
+    end
+
+    always @(posedge rate_high_clk or negedge rst_n) begin
+        if (!rst_n)
+            rate_high <= 32'd0;
+        else if (switch_hit)
+            rate_high <= pending_rate;
+        else if (rate_overflow)
+            rate_high <= {rate_negative, {31{~rate_negative}}};
+        else
+            rate_high <= rate_high_sum[31:0];
+    end
+
+    // Index and offset tag
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            delay <= 32'd0;
-            rate <= 32'd0;
             index <= 16'd0;
+            tag <= 1'b0;
         end else if (step_valid) begin
             index <= next_index;
-            if (switch_hit) begin
-                delay <= pending_limited;
-                rate <= pending_rate;
-            end else if (sum_low) begin
-                delay <= 32'd0;
-            end else if (sum_high) begin
-                delay <= DELAY_LIMIT;
-            end else begin
-                delay <= sum[31:0];
-            end
+            if (switch_hit)
+                tag <= ~tag;
         end
     end
 
+    // Active acceleration, clocked only at a switch
+    wire accel_clk;
+
+    clock_gate accel_gate (
+        .clk       (clk),
+        .enable    (switch_load),
+        .scan_en   (scan_en),
+        .gated_clk (accel_clk)
+    );
+
+    always @(posedge accel_clk or negedge rst_n) begin
+        if (!rst_n)
+            accel <= 32'd0;
+        else
+            accel <= pending_accel;
+    end
+
     // An event in the switch cycle still leaves its new set pending.
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             pending_valid <= 1'b0;
         end else if (epoch_event) begin
             pending_valid <= 1'b1;
-        end else if (step_valid & switch_hit) begin
+        end else if (switch_load) begin
             pending_valid <= 1'b0;
         end
     end
 
-    // Ready and saturation flags
+    // Step sequence, ready and saturation flags
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            step_valid <= 1'b0;
             ready <= 1'b1;
             low_pulse <= 1'b0;
             high_pulse <= 1'b0;
+            rate_pulse <= 1'b0;
+            model_pulse <= 1'b0;
         end else begin
+            step_valid <= advance;
             ready <= ~advance & (ready | step_valid);
-            low_pulse <= step_valid & ~switch_hit & sum_low;
-            high_pulse <= step_valid & (switch_hit ? pending_high : sum_high);
+            low_pulse <= step_valid & ~switch_hit & delay_negative;
+            high_pulse <= step_valid & (switch_hit ? pending_high : delay_above);
+            rate_pulse <= step_valid & ~switch_hit & rate_overflow;
+            model_pulse <= step_valid & ~switch_hit & delay_overflow;
         end
     end
 
     advance_when_ready : assert property (@(posedge clk) advance |-> ready);
 
-    assign model_delay = delay;
+    // M clamped to 0.0 to 512.0 and truncated to UQ10.22
+    wire clamp_zero;
+    wire clamp_limit;
+
+    assign clamp_zero = delay_high[33];
+    assign clamp_limit = ~delay_high[33] & (delay_high[32] | delay_high[31]);
+    assign model_delay = clamp_zero ? 32'd0 : (clamp_limit ? DELAY_LIMIT : delay_high[31:0]);
     assign model_index = index;
+    assign model_tag = tag;
     assign model_ready = ready;
+    assign offset_write = switch_load;
+    assign offset_holder = ~tag;
+    assign offset_value = pending_offset;
     assign saturate_low = low_pulse;
     assign saturate_high = high_pulse;
+    assign saturate_rate = rate_pulse;
+    assign saturate_model = model_pulse;
 
 endmodule
diff -ruN a/rtl/delay_path.v b/rtl/delay_path.v
--- a/rtl/delay_path.v
+++ b/rtl/delay_path.v
@@ -11,17 +11,25 @@
     input  [15:0] epoch_switch_index,
     input  [31:0] shadow_delay,
     input  [31:0] shadow_rate,
+    input  [31:0] shadow_accel,
+    input  [31:0] shadow_offset,
     output [15:0] frame_data,
     output        frame_valid,
     output        frame_start,
     output        frame_replay,
     output        slope_push,
     output [31:0] slope_value,
+    output        slope_tag,
+    output        offset_write,
+    output        offset_holder,
+    output [31:0] offset_value,
     output [31:0] active_delay,
     output [15:0] frame_index,
     output [9:0]  used_delay,
     output        event_saturate_low,
     output        event_saturate_high,
+    output        event_saturate_rate,
+    output        event_saturate_model,
     output        event_defer,
     output        event_overflow
 );
@@ -48,21 +56,31 @@
     // Delay model
     wire        advance;
     wire [31:0] model_delay;
+    wire        model_tag;
     wire        model_ready;
 
     delay_model model (
         .clk                (clk),
         .rst_n              (rst_n),
+        .scan_en            (scan_en),
         .shadow_delay       (shadow_delay),
         .shadow_rate        (shadow_rate),
+        .shadow_accel       (shadow_accel),
+        .shadow_offset      (shadow_offset),
         .epoch_event        (epoch_event),
         .epoch_switch_index (epoch_switch_index),
         .advance            (advance),
         .model_delay        (model_delay),
         .model_index        (),
+        .model_tag          (model_tag),
         .model_ready        (model_ready),
+        .offset_write       (offset_write),
+        .offset_holder      (offset_holder),
+        .offset_value       (offset_value),
         .saturate_low       (event_saturate_low),
-        .saturate_high      (event_saturate_high)
+        .saturate_high      (event_saturate_high),
+        .saturate_rate      (event_saturate_rate),
+        .saturate_model     (event_saturate_model)
     );
 
     // Scheduler
@@ -81,6 +99,7 @@
         .slot_next    (slot_next),
         .beat_count   (beat_count),
         .model_delay  (model_delay),
+        .model_tag    (model_tag),
         .model_ready  (model_ready),
         .advance      (advance),
         .slot_cycle   (slot_cycle),
@@ -93,6 +112,7 @@
         .read_issued  (read_issued),
         .slope_push   (slope_push),
         .slope_value  (slope_value),
+        .slope_tag    (slope_tag),
         .frame_index  (frame_index),
         .used_delay   (used_delay),
         .event_defer  (event_defer)
diff -ruN a/rtl/frame_scheduler.v b/rtl/frame_scheduler.v
--- a/rtl/frame_scheduler.v
+++ b/rtl/frame_scheduler.v
@@ -15,6 +15,7 @@
     input      [23:0] beat_count,
 
     input      [31:0] model_delay,
+    input             model_tag,
     input             model_ready,
     output reg        advance,
 
@@ -30,6 +31,7 @@
 
     output reg        slope_push,
     output reg [31:0] slope_value,
+    output reg        slope_tag,
     output reg [15:0] frame_index,
     output reg [9:0]  used_delay,
     output reg        event_defer
@@ -146,8 +148,9 @@
         end
     end
 
-    // Slope r = M - D_used, pushed as 2r mod 2^32. A replay pushes the slope
-    // of the frame that follows it, because its spectrum is never rotated.
+    // Slope r = M - D_used, pushed as 2r mod 2^32 with the model's offset tag.
+    // A replay pushes the slope of the frame that follows it, because its
+    // spectrum is never rotated.
     wire [8:0] residual_integer;
 
     assign residual_integer = model_delay[30:22] - candidate_delay[8:0];
@@ -156,12 +159,14 @@
         if (!rst_n) begin
             slope_push <= 1'b0;
             slope_value <= 32'd0;
+            slope_tag <= 1'b0;
             advance <= 1'b0;
         end else begin
             slope_push <= commit;
             advance <= commit_normal;
             if (commit) begin
                 slope_value <= {residual_integer, model_delay[21:0], 1'b0};
+                slope_tag <= model_tag;
             end
         end
     end
diff -ruN a/rtl/lane_registers.v b/rtl/lane_registers.v
--- a/rtl/lane_registers.v
+++ b/rtl/lane_registers.v
@@ -24,12 +24,16 @@
     output reg        rotate_enable,
     output reg [31:0] shadow_delay,
     output reg [31:0] shadow_rate,
+    output reg [31:0] shadow_accel,
+    output reg [31:0] shadow_offset,
 
     input      [31:0] active_delay,
     input      [15:0] frame_index,
     input      [9:0]  used_delay,
     input             event_saturate_low,
     input             event_saturate_high,
+    input             event_saturate_rate,
+    input             event_saturate_model,
     input             event_defer,
     input             event_drop,
     input             event_queue_overflow,
@@ -55,6 +59,8 @@
     wire write = bus_select & bus_write;
     wire write_control = write & (bus_address == CONTROL);
     wire write_setting = write & (bus_address <= SHADOW_RATE);
+    wire write_accel = write & (bus_address == ACCEL);
+    wire write_offset = write & (bus_address == PHASE_OFFSET);
     wire write_status = write & (bus_address == STATUS);
     wire write_defer = write & (bus_address == DEFER_COUNT);
     wire write_drop = write & (bus_address == DROP_COUNT);
@@ -91,15 +97,48 @@
         end
     end
 
+    // Acceleration and phase offset shadows, each clocked only on a write to it
+    wire accel_clk;
+    wire offset_clk;
+
+    clock_gate accel_gate (
+        .clk       (clk),
+        .enable    (write_accel),
+        .scan_en   (scan_en),
+        .gated_clk (accel_clk)
+    );
+
+    clock_gate offset_gate (
+        .clk       (clk),
+        .enable    (write_offset),
+        .scan_en   (scan_en),
+        .gated_clk (offset_clk)
+    );
+
+    always @(posedge accel_clk or negedge rst_n) begin
+        if (!rst_n)
+            shadow_accel <= 32'd0;
+        else
+            shadow_accel <= bus_write_data;
+    end
+
+    always @(posedge offset_clk or negedge rst_n) begin
+        if (!rst_n)
+            shadow_offset <= 32'd0;
+        else
+            shadow_offset <= bus_write_data;
+    end
+
     // Sticky status, an event wins over a clear in the same cycle
-    reg  [5:0] status;
-    wire [5:0] status_events = {event_buffer_overflow, event_queue_overflow, event_drop,
+    reg  [7:0] status;
+    wire [7:0] status_events = {event_saturate_model, event_saturate_rate,
+                                event_buffer_overflow, event_queue_overflow, event_drop,
                                 event_defer, event_saturate_high, event_saturate_low};
-    wire [5:0] status_clear = write_status ? bus_write_data[5:0] : 6'd0;
+    wire [7:0] status_clear = write_status ? bus_write_data[7:0] : 8'd0;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
-            status <= 6'd0;
+            status <= 8'd0;
         else
             status <= (status & ~status_clear) | status_events;
     end
@@ -133,14 +172,14 @@
             CONTROL:      read_value = {31'd0, rotate_enable};
             SHADOW_DELAY: read_value = shadow_delay;
             SHADOW_RATE:  read_value = shadow_rate;
+            ACCEL:        read_value = shadow_accel;
+            PHASE_OFFSET: read_value = shadow_offset;
             ACTIVE_DELAY: read_value = active_delay;
-            STATUS:       read_value = {26'd0, status};
+            STATUS:       read_value = {24'd0, status};
             DEFER_COUNT:  read_value = {16'd0, defer_count};
             DROP_COUNT:   read_value = {16'd0, drop_count};
             FRAME_INDEX:  read_value = {16'd0, frame_index};
             USED_DELAY:   read_value = {22'd0, used_delay};
-            ACCEL:        read_value = 32'd0;
-            PHASE_OFFSET: read_value = 32'd0;
             default:      read_value = 32'd0;
         endcase
     end
diff -ruN a/rtl/penola_lane.v b/rtl/penola_lane.v
--- a/rtl/penola_lane.v
+++ b/rtl/penola_lane.v
@@ -98,45 +98,62 @@
     // Delay path
     wire [31:0] shadow_delay;
     wire [31:0] shadow_rate;
+    wire [31:0] shadow_accel;
+    wire [31:0] shadow_offset;
     wire        slope_push;
     wire [31:0] slope_value;
+    wire        slope_tag;
+    wire        offset_write;
+    wire        offset_holder;
+    wire [31:0] offset_value;
     wire [31:0] active_delay;
     wire [15:0] frame_index;
     wire [9:0]  used_delay;
     wire        event_saturate_low;
     wire        event_saturate_high;
+    wire        event_saturate_rate;
+    wire        event_saturate_model;
     wire        event_defer;
     wire        event_buffer_overflow;
 
     delay_path delay (
-        .clk                 (clk),
-        .rst_n               (rst_n),
-        .scan_en             (scan_en),
-        .sample_data         (sample_data),
-        .sample_valid        (sample_valid),
-        .slot_next           (slot_next),
-        .epoch_event         (epoch_event_local),
-        .epoch_switch_index  (epoch_switch_local),
-        .shadow_delay        (shadow_delay),
-        .shadow_rate         (shadow_rate),
-        .frame_data          (frame_data),
-        .frame_valid         (frame_valid),
-        .frame_start         (frame_start),
-        .frame_replay        (frame_replay),
-        .slope_push          (slope_push),
-        .slope_value         (slope_value),
-        .active_delay        (active_delay),
-        .frame_index         (frame_index),
-        .used_delay          (used_delay),
-        .event_saturate_low  (event_saturate_low),
-        .event_saturate_high (event_saturate_high),
-        .event_defer         (event_defer),
-        .event_overflow      (event_buffer_overflow)
+        .clk                  (clk),
+        .rst_n                (rst_n),
+        .scan_en              (scan_en),
+        .sample_data          (sample_data),
+        .sample_valid         (sample_valid),
+        .slot_next            (slot_next),
+        .epoch_event          (epoch_event_local),
+        .epoch_switch_index   (epoch_switch_local),
+        .shadow_delay         (shadow_delay),
+        .shadow_rate          (shadow_rate),
+        .shadow_accel         (shadow_accel),
+        .shadow_offset        (shadow_offset),
+        .frame_data           (frame_data),
+        .frame_valid          (frame_valid),
+        .frame_start          (frame_start),
+        .frame_replay         (frame_replay),
+        .slope_push           (slope_push),
+        .slope_value          (slope_value),
+        .slope_tag            (slope_tag),
+        .offset_write         (offset_write),
+        .offset_holder        (offset_holder),
+        .offset_value         (offset_value),
+        .active_delay         (active_delay),
+        .frame_index          (frame_index),
+        .used_delay           (used_delay),
+        .event_saturate_low   (event_saturate_low),
+        .event_saturate_high  (event_saturate_high),
+        .event_saturate_rate  (event_saturate_rate),
+        .event_saturate_model (event_saturate_model),
+        .event_defer          (event_defer),
+        .event_overflow       (event_buffer_overflow)
     );
 
     // Phase path
     wire        channel_take;
     wire [31:0] head_value;
+    wire        head_tag;
     wire        event_drop;
     wire        event_queue_overflow;
     wire [9:0]  phase_index;
@@ -156,10 +173,12 @@
         .scan_en        (scan_en),
         .push           (slope_push),
         .push_value     (slope_value),
+        .push_tag       (slope_tag),
         .channel_valid  (channel_valid),
         .channel_first  (channel_first),
         .channel_take   (channel_take),
         .head_value     (head_value),
+        .head_tag       (head_tag),
         .event_drop     (event_drop),
         .event_overflow (event_queue_overflow)
     );
@@ -167,9 +186,14 @@
     phase_slope phase (
         .clk           (clk),
         .sync_rst_n    (sync_rst_n),
+        .scan_en       (scan_en),
+        .offset_write  (offset_write),
+        .offset_holder (offset_holder),
+        .offset_value  (offset_value),
         .channel_take  (channel_take),
         .channel_first (channel_first),
         .head_value    (head_value),
+        .head_tag      (head_tag),
         .phase_index   (phase_index)
     );
 
@@ -227,11 +251,15 @@
         .rotate_enable         (rotate_enable),
         .shadow_delay          (shadow_delay),
         .shadow_rate           (shadow_rate),
+        .shadow_accel          (shadow_accel),
+        .shadow_offset         (shadow_offset),
         .active_delay          (active_delay),
         .frame_index           (frame_index),
         .used_delay            (used_delay),
         .event_saturate_low    (event_saturate_low),
         .event_saturate_high   (event_saturate_high),
+        .event_saturate_rate   (event_saturate_rate),
+        .event_saturate_model  (event_saturate_model),
         .event_defer           (event_defer),
         .event_drop            (event_drop),
         .event_queue_overflow  (event_queue_overflow),
diff -ruN a/rtl/phase_slope.v b/rtl/phase_slope.v
--- a/rtl/phase_slope.v
+++ b/rtl/phase_slope.v
@@ -1,18 +1,66 @@
-// Channel phase of a spectrum, acc(c) = c * slope mod 2^32.
+// Channel phase of a spectrum, acc(c) = (offset + c * slope) mod 2^32.
+// The offset comes from one of two holders, chosen by the tag queued with the
+// slope. A switch writes its offset into the holder that the current tag does
+// not select, so spectra of earlier frames keep theirs.
 module phase_slope (
     input         clk,
     input         sync_rst_n,
+    input         scan_en,
+    input         offset_write,
+    input         offset_holder,
+    input  [31:0] offset_value,
     input         channel_take,
     input         channel_first,
     input  [31:0] head_value,
+    input         head_tag,
     output [9:0]  phase_index
 );
 
+    reg [31:0] offset_0;
+    reg [31:0] offset_1;
     reg [31:0] slope;
     reg [31:0] phase_next;
 
-    // Channel 0 has phase 0, so the accumulator always holds the next channel's phase
-    assign phase_index = channel_first ? 10'd0 : phase_next[31:22];
+    // Offset holders, each clocked only when a switch writes it
+    // They address the table, so they are cleared at a clk edge, with the gates opened for it.
+    wire offset_0_clk;
+    wire offset_1_clk;
+
+    clock_gate offset_0_gate (
+        .clk       (clk),
+        .enable    ((offset_write & ~offset_holder) | ~sync_rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (offset_0_clk)
+    );
+
+    clock_gate offset_1_gate (
+        .clk       (clk),
+        .enable    ((offset_write & offset_holder) | ~sync_rst_n),
+        .scan_en   (scan_en),
+        .gated_clk (offset_1_clk)
+    );
+
+    always @(posedge offset_0_clk) begin
+        if (!sync_rst_n)
+            offset_0 <= 32'd0;
+        else
+            offset_0 <= offset_value;
+    end
+
+    always @(posedge offset_1_clk) begin
+        if (!sync_rst_n)
+            offset_1 <= 32'd0;
+        else
+            offset_1 <= offset_value;
+    end
+
+    // Channel 0 takes the offset, so the accumulator always holds the next channel's phase.
+    // A single adder forms offset plus slope at channel 0 and phase plus slope after it.
+    wire [31:0] offset = head_tag ? offset_1 : offset_0;
+    wire [31:0] phase_now = channel_first ? offset : phase_next;
+    wire [31:0] phase_step = channel_first ? head_value : slope;
+
+    assign phase_index = phase_now[31:22];
 
     // Cleared at a clk edge, because the phase addresses the table
     always @(posedge clk) begin
@@ -20,12 +68,9 @@
             slope <= 32'd0;
             phase_next <= 32'd0;
         end else if (channel_take) begin
-            if (channel_first) begin
+            if (channel_first)
                 slope <= head_value;
-                phase_next <= head_value;
-            end else begin
-                phase_next <= phase_next + slope;
-            end
+            phase_next <= phase_now + phase_step;
         end
     end
 
diff -ruN a/rtl/slope_queue.v b/rtl/slope_queue.v
--- a/rtl/slope_queue.v
+++ b/rtl/slope_queue.v
@@ -1,7 +1,8 @@
 // Phase slopes of the frames sent, waiting for their spectra.
-// A slope is pushed for every frame sent and popped by the spectrum_first of
-// its spectrum. A spectrum that finds the queue empty is not taken, and none of
-// its channels are until the next spectrum_first that finds a slope.
+// A slope is pushed for every frame sent, with the tag of its phase offset, and
+// popped by the spectrum_first of its spectrum. A spectrum that finds the queue
+// empty is not taken, and none of its channels are until the next
+// spectrum_first that finds a slope.
 module slope_queue (
     input             clk,
     input             rst_n,
@@ -9,10 +10,12 @@
     input             scan_en,
     input             push,
     input      [31:0] push_value,
+    input             push_tag,
     input             channel_valid,
     input             channel_first,
     output            channel_take,
     output     [31:0] head_value,
+    output            head_tag,
     output            event_drop,
     output            event_overflow
 );
@@ -20,6 +23,7 @@
     localparam DEPTH = 8;
 
     reg [32*DEPTH-1:0] entries;
+    reg [DEPTH-1:0]    tags;
     reg [2:0]          write_pointer;
     reg [2:0]          read_pointer;
     reg [3:0]          count;
@@ -31,6 +35,7 @@
     wire store = push & (~full | pop);
 
     assign head_value = entries[32*read_pointer +: 32];
+    assign head_tag = tags[read_pointer];
     assign channel_take = channel_valid & (channel_first ? ~empty : spectrum_taken);
     assign event_drop = channel_valid & channel_first & empty;
     assign event_overflow = push & ~store;
@@ -55,6 +60,12 @@
                 else if (write_pointer == entry)
                     entries[32*entry +: 32] <= push_value;
             end
+
+            // A tag selects the table's address, so it has no reset. It is read only once written.
+            always @(posedge entry_clk) begin
+                if (write_pointer == entry)
+                    tags[entry] <= push_tag;
+            end
         end
     endgenerate
 
