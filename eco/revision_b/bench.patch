diff -u a/tb/penola_dsc_tb.sv b/tb/penola_dsc_tb.sv
--- a/tb/penola_dsc_tb.sv
+++ b/tb/penola_dsc_tb.sv
@@ -14,7 +14,14 @@
   localparam int ROT_LATENCY = 7;
   localparam int APB_LIMIT = 32;
   localparam int COMMIT_LEAD = 31;
-  localparam bit [31:0] ID_VALUE = {16'hD5C0, 8'h0A, 8'(LANES)};
+  localparam bit [31:0] ID_VALUE = {16'hD5C0, 8'h0B, 8'(LANES)};
+
+  // Model delay (SQ12.54) and rate (SQ10.54) limits, and 512.0 in the model's units
+  localparam logic signed [67:0] MODEL_MAX = 68'sh1FFFFFFFFFFFFFFFF;
+  localparam logic signed [67:0] MODEL_MIN = 68'shE0000000000000000;
+  localparam logic signed [67:0] RATE_MAX = 68'sh07FFFFFFFFFFFFFFF;
+  localparam logic signed [67:0] RATE_MIN = 68'shF8000000000000000;
+  localparam logic signed [67:0] READ_MAX = 68'sh08000000000000000;
 
   // Register kinds
   localparam int K_INVALID = 0;
@@ -126,6 +133,9 @@
     bit     replay;
     bit     normal;
     longint m;
+    bit     tag;
+    bit [31:0] offset;
+    bit     deferred;
   } item_t;
 
   typedef struct packed {
@@ -134,13 +144,22 @@
     bit [31:0] data;
   } xfer_t;
 
+  // m is the clamped value that the delay path reads (UQ10.22), model the unclamped M (SQ12.54)
   typedef struct packed {
     longint m;
+    bit [65:0] model;
     longint rate;
+    bit [31:0] accel;
+    bit [31:0] offset;
+    bit [31:0] holder0;
+    bit [31:0] holder1;
+    bit     tag;
     bit     pend;
     int     pend_j;
     longint pend_d;
     longint pend_r;
+    bit [31:0] pend_a;
+    bit [31:0] pend_p;
   } model_t;
 
   // Configuration
@@ -206,6 +225,8 @@
   bit      pend_alt [LANES];
   longint  pend_alt_d [LANES];
   longint  pend_alt_r [LANES];
+  bit [31:0] pend_alt_a [LANES];
+  bit [31:0] pend_alt_p [LANES];
   int      next_k [LANES];
   int      d_prev [LANES];
   item_t   plan [LANES][8];
@@ -217,15 +238,15 @@
   model_t  alt_mdl [LANES][4];
   int      alt_dused [LANES][4];
   bit      alt_defer [LANES][4];
-  bit [1:0] alt_sat [LANES][4];
+  bit [3:0] alt_sat [LANES][4];
   bit      dec_due [LANES];
   longint  dec_t [LANES];
   bit      lane_lost [LANES];
   bit      rot_lost [LANES];
 
   // Status and counters per lane
-  bit [5:0] st_bits [LANES];
-  longint  st_set_t [LANES][6];
+  bit [7:0] st_bits [LANES];
+  longint  st_set_t [LANES][8];
   int      defers [LANES];
   int      defers_prev [LANES];
   longint  defers_t [LANES];
@@ -283,10 +304,14 @@
   bit      sp_drop [LANES];
   bit      sp_rep [LANES];
   bit [31:0] sp_slope [LANES];
+  bit [31:0] sp_offset [LANES];
   int      sp_sid [LANES];
   int      sp_index [LANES];
   bit [1:0] sp_mask [LANES][4];
   bit [31:0] sq_val [LANES][16];
+  bit      sq_tag [LANES][16];
+  bit [31:0] sq_offset [LANES][16];
+  bit      sq_deferred [LANES][16];
   int      sq_head [LANES];
   int      sq_cnt [LANES];
 
@@ -328,6 +353,8 @@
   bit      tbl_known [LANES][256];
   bit [31:0] sh_delay [LANES];
   bit [31:0] sh_rate [LANES];
+  bit [31:0] sh_accel [LANES];
+  bit [31:0] sh_phase [LANES];
   bit      ctrl [LANES];
   bit      ctrl_prev [LANES];
   longint  ctrl_ts [LANES];
@@ -377,6 +404,8 @@
   int      races_seen = 0;
   int      quad_count [LANES][4];
   int      apb_count = 0;
+  int      offset_in_flight = 0;
+  int      offset_deferred = 0;
 
   // ---------------------------------------------------------------
   // Utilities
@@ -455,12 +484,12 @@
     return 16'(v);
   endfunction
 
-  function automatic bit [31:0] rotate(int n, bit [31:0] x, bit [31:0] slope, int ch);
+  function automatic bit [31:0] rotate(int n, bit [31:0] x, bit [31:0] slope, bit [31:0] offset, int ch);
     bit [31:0] acc;
     bit [9:0]  p;
     bit [31:0] w;
     longint    ct, st, c, s, xr, xi, re, im;
-    acc = 32'(longint'(ch) * longint'(slope));
+    acc = offset + 32'(longint'(ch) * longint'(slope));
     p = acc[31:22];
     w = tbl[n][p[7:0]];
     ct = longint'(w[15:0]);
@@ -480,7 +509,7 @@
 
   function automatic bit [9:0] table_index(int n, int ch);
     bit [31:0] acc;
-    acc = 32'(longint'(ch) * longint'(sp_slope[n]));
+    acc = sp_offset[n] + 32'(longint'(ch) * longint'(sp_slope[n]));
     return acc[31:22];
   endfunction
 
@@ -506,34 +535,65 @@
     return int'(m >>> 22);
   endfunction
 
-  // Advances the model to index k, returns saturation events in sat
-  function automatic model_t advance(model_t h, int k, output bit [1:0] sat);
-    longint sum;
-    sat = 2'b00;
+  // Advances the model to index k. sat holds the events: [0] read below 0, [1] read above 512.0,
+  // [2] rate saturated, [3] model delay saturated.
+  function automatic model_t advance(model_t h, int k, output bit [3:0] sat);
+    logic signed [67:0] model_sum;
+    logic signed [67:0] rate_sum;
+    logic signed [67:0] wide;
+    sat = 4'b0000;
     if (h.pend && h.pend_j == k) begin
-      if (h.pend_d > DELAY_MAX) begin
-        h.m = DELAY_MAX;
-        sat[1] = 1'b1;
-      end else begin
-        h.m = h.pend_d;
-      end
-      h.rate = h.pend_r;
+      h.model = 66'(h.pend_d) << 32;
+      h.rate = h.pend_r <<< 32;
+      h.accel = h.pend_a;
+      h.offset = h.pend_p;
+      // the new offset goes into the holder that the tag does not select
+      if (h.tag)
+        h.holder0 = h.pend_p;
+      else
+        h.holder1 = h.pend_p;
+      h.tag = !h.tag;
       h.pend = 1'b0;
     end else begin
-      sum = h.m + h.rate;
-      if (sum < 0) begin
-        h.m = 0;
-        sat[0] = 1'b1;
-      end else if (sum > DELAY_MAX) begin
-        h.m = DELAY_MAX;
-        sat[1] = 1'b1;
-      end else begin
-        h.m = sum;
-      end
+      // both sums from the previous index
+      model_sum = $signed({{2{h.model[65]}}, h.model}) + $signed({{4{h.rate[63]}}, h.rate});
+      rate_sum = $signed({{4{h.rate[63]}}, h.rate}) + $signed({{36{h.accel[31]}}, h.accel});
+      if (model_sum > MODEL_MAX) begin
+        model_sum = MODEL_MAX;
+        sat[3] = 1'b1;
+      end else if (model_sum < MODEL_MIN) begin
+        model_sum = MODEL_MIN;
+        sat[3] = 1'b1;
+      end
+      if (rate_sum > RATE_MAX) begin
+        rate_sum = RATE_MAX;
+        sat[2] = 1'b1;
+      end else if (rate_sum < RATE_MIN) begin
+        rate_sum = RATE_MIN;
+        sat[2] = 1'b1;
+      end
+      h.model = model_sum[65:0];
+      h.rate = rate_sum[63:0];
+    end
+
+    // clamped read, truncated to 22 fraction bits
+    wide = $signed({{2{h.model[65]}}, h.model});
+    if (wide < 0) begin
+      h.m = 0;
+      sat[0] = 1'b1;
+    end else if (wide > READ_MAX) begin
+      h.m = DELAY_MAX;
+      sat[1] = 1'b1;
+    end else begin
+      h.m = longint'(h.model[63:32]);
     end
     return h;
   endfunction
 
+  function automatic bit [7:0] status_of(bit [3:0] sat);
+    return {sat[3], sat[2], 4'b0000, sat[1], sat[0]};
+  endfunction
+
   function automatic item_t mk_item(int k, int d, bit replay, bit normal, longint m);
     item_t it;
     it.index = k;
@@ -541,10 +601,21 @@
     it.replay = replay;
     it.normal = normal;
     it.m = m;
+    it.tag = 1'b0;
+    it.offset = '0;
+    it.deferred = 1'b0;
     return it;
   endfunction
 
-  task automatic add_alt(int n, item_t items [4], int len, model_t h, int dused, bit defer, bit [1:0] sat);
+  // Replays carry the tag and offset of the frame that follows them
+  function automatic item_t stamp(item_t it, model_t r, bit deferred);
+    it.tag = r.tag;
+    it.offset = r.offset;
+    it.deferred = deferred;
+    return it;
+  endfunction
+
+  task automatic add_alt(int n, item_t items [4], int len, model_t h, int dused, bit defer, bit [3:0] sat);
     int a;
     a = n_alt[n];
     if (a >= 4) begin
@@ -587,10 +658,9 @@
   task automatic apply_alt(int n, int a, longint t);
     mdl[n] = alt_mdl[n][a];
     d_prev[n] = alt_dused[n][a];
-    if (alt_sat[n][a][0])
-      set_status(n, 0, t);
-    if (alt_sat[n][a][1])
-      set_status(n, 1, t);
+    for (int b = 0; b < 8; b++)
+      if (status_of(alt_sat[n][a])[b])
+        set_status(n, b, t);
     if (alt_defer[n][a]) begin
       set_status(n, 2, t);
       defers_prev[n] = defers[n];
@@ -618,7 +688,7 @@
     model_t h [2];
     model_t r;
     int     nh, k, dn;
-    bit [1:0] sat;
+    bit [3:0] sat;
     longint need;
     item_t  items [4];
     k = next_k[n];
@@ -630,6 +700,8 @@
       h[1] = mdl[n];
       h[1].pend_d = pend_alt_d[n];
       h[1].pend_r = pend_alt_r[n];
+      h[1].pend_a = pend_alt_a[n];
+      h[1].pend_p = pend_alt_p[n];
       nh = 2;
     end
     n_alt[n] = 0;
@@ -637,7 +709,7 @@
       r = advance(h[i], k, sat);
       dn = floor_delay(r.m);
       if (dn == d_prev[n]) begin
-        items[0] = mk_item(k, dn, k < 3, 1'b1, r.m);
+        items[0] = stamp(mk_item(k, dn, k < 3, 1'b1, r.m), r, 1'b0);
         add_alt(n, items, 1, r, dn, 1'b0, sat);
       end else begin
         need = 2 * longint'(nb_acc) - (512 * longint'(k - 3) - longint'(dn));
@@ -645,14 +717,14 @@
           need_max = need;
         note($sformatf("lane %0d index %0d: step %0d to %0d, history need %0d", n, k, d_prev[n], dn, need));
         if (need <= HISTORY_LIMIT + HISTORY_BAND) begin
-          items[0] = mk_item(k - 3, dn, 1'b1, 1'b0, 0);
-          items[1] = mk_item(k - 2, dn, 1'b1, 1'b0, 0);
-          items[2] = mk_item(k - 1, dn, 1'b1, 1'b0, 0);
-          items[3] = mk_item(k, dn, 1'b0, 1'b1, r.m);
+          items[0] = stamp(mk_item(k - 3, dn, 1'b1, 1'b0, 0), r, 1'b0);
+          items[1] = stamp(mk_item(k - 2, dn, 1'b1, 1'b0, 0), r, 1'b0);
+          items[2] = stamp(mk_item(k - 1, dn, 1'b1, 1'b0, 0), r, 1'b0);
+          items[3] = stamp(mk_item(k, dn, 1'b0, 1'b1, r.m), r, 1'b0);
           add_alt(n, items, 4, r, dn, 1'b0, sat);
         end
         if (need >= HISTORY_LIMIT - HISTORY_BAND) begin
-          items[0] = mk_item(k, d_prev[n], 1'b0, 1'b1, r.m);
+          items[0] = stamp(mk_item(k, d_prev[n], 1'b0, 1'b1, r.m), r, 1'b1);
           add_alt(n, items, 1, r, d_prev[n], 1'b1, sat);
         end
         if (need > HISTORY_LIMIT + HISTORY_BAND) begin
@@ -733,6 +805,8 @@
       iv_open[n][i] = 1'b0;
     sh_delay[n] = '0;
     sh_rate[n] = '0;
+    sh_accel[n] = '0;
+    sh_phase[n] = '0;
     ctrl[n] = 1'b0;
     ctrl_prev[n] = 1'b0;
   endtask
@@ -831,6 +905,9 @@
       note($sformatf("lane %0d: slope of frame %0d lost, queue full", n, it.index));
     end else begin
       sq_val[n][(sq_head[n] + sq_cnt[n]) & 15] = slope;
+      sq_tag[n][(sq_head[n] + sq_cnt[n]) & 15] = it.tag;
+      sq_offset[n][(sq_head[n] + sq_cnt[n]) & 15] = it.offset;
+      sq_deferred[n][(sq_head[n] + sq_cnt[n]) & 15] = it.deferred;
       sq_cnt[n] = sq_cnt[n] + 1;
     end
   endtask
@@ -1097,6 +1174,14 @@
       end else begin
         sp_drop[n] = 1'b0;
         sp_slope[n] = sq_val[n][sq_head[n]];
+        sp_offset[n] = sq_tag[n][sq_head[n]] ? mdl[n].holder1 : mdl[n].holder0;
+        // the holder that the tag selects must still hold the offset of the spectrum's own frame
+        if (!rep && sp_offset[n] != sq_offset[n][sq_head[n]])
+          fail($sformatf("lane %0d: bench rewrote the offset holder of a waiting spectrum (switches too close)", n));
+        if (!rep && ctrl[n] && sq_offset[n][sq_head[n]] != mdl[n].offset && sq_tag[n][sq_head[n]] != mdl[n].tag)
+          offset_in_flight = offset_in_flight + 1;
+        if (!rep && ctrl[n] && sq_deferred[n][sq_head[n]] && sq_offset[n][sq_head[n]] != 0)
+          offset_deferred = offset_deferred + 1;
         sq_head[n] = (sq_head[n] + 1) & 15;
         sq_cnt[n] = sq_cnt[n] - 1;
       end
@@ -1123,8 +1208,8 @@
       ex_sid[n][e] = sp_sid[n];
       ex_index[n][e] = sp_index[n];
       if (sp_mask[n][sp_sid[n]][1]) begin
-        ex_rot[n][e] = rotate(n, data, sp_slope[n], c);
-        quadrant = 32'(longint'(c) * longint'(sp_slope[n]));
+        ex_rot[n][e] = rotate(n, data, sp_slope[n], sp_offset[n], c);
+        quadrant = sp_offset[n] + 32'(longint'(c) * longint'(sp_slope[n]));
         quad_count[n][quadrant[31:30]] = quad_count[n][quadrant[31:30]] + 1;
         if (data == 32'h8000_8000 && quadrant[31:22] == 10'd512 && tbl[n][0] == 32'hFE01_FE01)
           wrap_checked = wrap_checked + 1;
@@ -1264,8 +1349,11 @@
       mdl[n].pend_j = j;
       mdl[n].pend_d = longint'(sh_delay[n]);
       mdl[n].pend_r = longint'($signed(sh_rate[n]));
+      mdl[n].pend_a = sh_accel[n];
+      mdl[n].pend_p = sh_phase[n];
       pend_alt[n] = 1'b0;
-      if (unk_a.exists(((n + 1) << 12) + O_SHD) || unk_a.exists(((n + 1) << 12) + O_SHR))
+      if (unk_a.exists(((n + 1) << 12) + O_SHD) || unk_a.exists(((n + 1) << 12) + O_SHR) ||
+          unk_a.exists(((n + 1) << 12) + O_ACCEL) || unk_a.exists(((n + 1) << 12) + O_PHASE))
         fail($sformatf("lane %0d: bench issued an epoch with an unknown shadow register", n));
     end
     sw_j_prev = sw_j;
@@ -1622,6 +1710,8 @@
       K_CONTROL: return {31'b0, ctrl[n]};
       K_SHD: return sh_delay[n];
       K_SHR: return sh_rate[n];
+      K_ACCEL: return sh_accel[n];
+      K_PHASE: return sh_phase[n];
       K_TABLE: return tbl[n][w];
       default: return '0;
     endcase
@@ -1640,6 +1730,8 @@
       end
       K_SHD: sh_delay[n] = v;
       K_SHR: sh_rate[n] = v;
+      K_ACCEL: sh_accel[n] = v;
+      K_PHASE: sh_phase[n] = v;
       K_TABLE: begin
         tbl[n][w] = v;
         tbl_known[n][w] = 1'b1;
@@ -1649,7 +1741,8 @@
   endtask
 
   function automatic bit writable(int kind);
-    return kind == K_CONTROL || kind == K_SHD || kind == K_SHR || kind == K_TABLE;
+    return kind == K_CONTROL || kind == K_SHD || kind == K_SHR || kind == K_ACCEL || kind == K_PHASE ||
+           kind == K_TABLE;
   endfunction
 
   // Whether a read value agrees with the model, allowing for what may change during the transfer
@@ -1658,7 +1751,8 @@
     int lo, hi, idx;
     bit any;
     model_t ahead;
-    bit [1:0] sat;
+    bit [3:0] sat;
+    bit [7:0] quiet;
     exp = "";
     case (kind)
       K_ID: begin
@@ -1696,17 +1790,13 @@
           return 1'b1;
         return 1'b0;
       end
-      K_CONTROL, K_SHD, K_SHR, K_TABLE: begin
+      K_CONTROL, K_SHD, K_SHR, K_ACCEL, K_PHASE, K_TABLE: begin
         v = model_value(kind, n, w);
         exp = $sformatf("%08x", v);
         if (kind == K_TABLE && !tbl_known[n][w])
           return 1'b1;
         return d == v;
       end
-      K_ACCEL, K_PHASE: begin
-        exp = "0";
-        return d == 0;
-      end
       K_ACTIVE: begin
         any = (n_alt[n] > 0 || pend_alt[n] || rst_rise_t >= ts - 300);
         exp = "M of a recent index";
@@ -1724,12 +1814,13 @@
       end
       K_STATUS: begin
         exp = $sformatf("%02x", st_bits[n]);
-        if (d[31:6] != 0)
+        if (d[31:8] != 0)
           return 1'b0;
-        for (int b = 0; b < 6; b++) begin
+        quiet = quiet_bits(n);
+        for (int b = 0; b < 8; b++) begin
           if (st_bits[n][b] && st_set_t[n][b] < ts - 300 && !d[b])
             return 1'b0;
-          if (!st_bits[n][b] && d[b] && !(b <= 2 && rst_rise_t < ts && quiet_pending(n)))
+          if (!st_bits[n][b] && d[b] && !(rst_rise_t < ts && quiet[b]))
             return 1'b0;
         end
         return 1'b1;
@@ -1742,7 +1833,7 @@
           return 1'b1;
         if (defers_t[n] >= ts - 300 && int'(d[15:0]) == defers_prev[n])
           return 1'b1;
-        return quiet_pending(n) && int'(d[15:0]) == defers[n] + 1;
+        return quiet_bits(n)[2] && int'(d[15:0]) == defers[n] + 1;
       end
       K_DROP: begin
         exp = $sformatf("%0d", drops[n]);
@@ -1781,16 +1872,27 @@
     endcase
   endfunction
 
-  // A step decision or saturation that the design may already have taken ahead of the model
-  function automatic bit quiet_pending(int n);
+  // Status bits that the design may already have set ahead of the model: the saturations of the next
+  // index, and a deferral wherever a step is still open
+  function automatic bit [7:0] quiet_bits(int n);
     model_t r;
-    bit [1:0] sat;
-    if (n_alt[n] > 1)
-      return 1'b1;
-    if (dec_due[n])
-      return 1'b1;
+    bit [3:0] sat;
+    bit [7:0] b;
+    b = '0;
+    if (n_alt[n] > 0) begin
+      for (int a = 0; a < n_alt[n]; a++) begin
+        b = b | status_of(alt_sat[n][a]);
+        r = advance(alt_mdl[n][a], next_k[n], sat);
+        b = b | status_of(sat);
+      end
+      b[2] = 1'b1;
+      return b;
+    end
     r = advance(mdl[n], next_k[n], sat);
-    return sat != 0 || floor_delay(r.m) != d_prev[n];
+    b = status_of(sat);
+    if (dec_due[n] || floor_delay(r.m) != d_prev[n])
+      b[2] = 1'b1;
+    return b;
   endfunction
 
   // One register access, checked against the model
@@ -1960,21 +2062,26 @@
       unk_b.delete(key);
     end
     case (kind)
-      K_SHD, K_SHR: begin
+      K_SHD, K_SHR, K_ACCEL, K_PHASE: begin
         // a write that met an epoch may be copied before or after it
         if (mdl[n].pend && last_epoch_t >= ts - 4 && last_epoch_t <= te && last_switch == mdl[n].pend_j) begin
           if (pend_alt[n])
             fail($sformatf("lane %0d: bench allows one shadow write to meet an epoch", n));
+          // frames cannot tell two offsets or accelerations apart at the switch
+          if (kind == K_ACCEL || kind == K_PHASE)
+            fail($sformatf("lane %0d: bench cannot follow an ACCEL or PHASE_OFFSET write that meets an epoch", n));
           pend_alt[n] = 1'b1;
           pend_alt_d[n] = (kind == K_SHD) ? longint'(v) : mdl[n].pend_d;
           pend_alt_r[n] = (kind == K_SHR) ? longint'($signed(v)) : mdl[n].pend_r;
+          pend_alt_a[n] = mdl[n].pend_a;
+          pend_alt_p[n] = mdl[n].pend_p;
           races_seen = races_seen + 1;
           note($sformatf("lane %0d: shadow write met the epoch at cycle %0d", n, last_epoch_t));
         end
         model_set(kind, n, w, v, ts, te);
       end
       K_STATUS: begin
-        for (int b = 0; b < 6; b++)
+        for (int b = 0; b < 8; b++)
           if (v[b])
             st_bits[n][b] = 1'b0;
       end
@@ -2251,6 +2358,8 @@
                  quad_count[n][0], quad_count[n][1], quad_count[n][2], quad_count[n][3]);
     if (order_check)
       $display("summary: %0d rotated spectra in frame order, lanes up to %0d spectra apart", order_checked, skew_max);
+    $display("summary: %0d spectra rotated with an offset switched while they were in flight, %0d deferred frames with an offset",
+             offset_in_flight, offset_deferred);
     $display("summary: %0d back-to-back transfers (%0d setup phases at the ports), %0d behind apb_slverr, %0d table accesses behind a register, %0d reads right after a write to the same word",
              b2b_count, b2b_port, b2b_after_err, b2b_table_after_reg, b2b_read_after_write);
     if (defers_forced > 0 || steps_forced > 0)
@@ -2279,6 +2388,17 @@
     wr32(lane_addr(n, O_SHR), 32'(raw));
   endtask
 
+  task automatic set_second(int n, bit [31:0] accel, bit [31:0] offset);
+    wr32(lane_addr(n, O_ACCEL), accel);
+    wr32(lane_addr(n, O_PHASE), offset);
+  endtask
+
+  task automatic set_words(int n, bit [31:0] delay, bit [31:0] rate, bit [31:0] accel, bit [31:0] offset);
+    wr32(lane_addr(n, O_SHD), delay);
+    wr32(lane_addr(n, O_SHR), rate);
+    set_second(n, accel, offset);
+  endtask
+
   task automatic wait_all_past(int k);
     for (int n = 0; n < lanes_n; n++)
       wait_index(n, k);
@@ -2301,6 +2421,7 @@
     for (int n = 0; n < lanes_n; n++) begin
       wr32(lane_addr(n, O_SHD), 32'(q22(d0[n] + 0.125 * n)));
       wr_rate(n, (n % 2 == 0) ? RATE_24 : -RATE_24);
+      set_second(n, (n % 2 == 0) ? 32'h0100_0000 : 32'hFF00_0000, 32'h1357_9BDF * 32'(n + 1));
     end
     epoch_request(0, 0);
     for (int n = 0; n < lanes_n; n++) begin
@@ -2417,8 +2538,10 @@
     int j;
     bring_up();
     valid_mode = 1;
-    for (int n = 0; n < lanes_n; n++)
+    for (int n = 0; n < lanes_n; n++) begin
       set_lane(n, 150.5, 0.0);
+      set_second(n, 32'h0, 32'h4000_0000 + 32'(n << 20));
+    end
     wait_frames_started();
     epoch_at_slot(252);
     j = last_switch - 3;
@@ -2431,20 +2554,25 @@
 
     // lane 0 alone
     wr32(lane_addr(0, O_SHD), 32'(q22(173.25)));
+    wr32(lane_addr(0, O_PHASE), 32'hC012_3456);
     wait_input_frame(j + 16);
     epoch_at_slot(253);
     j = last_switch - 3;
 
-    // every lane, while lane 0 still lags
-    for (int n = 0; n < lanes_n; n++)
+    // every lane, while lane 0 still lags, with acceleration, rate and offset changed together
+    for (int n = 0; n < lanes_n; n++) begin
       set_lane(n, n == 0 ? 173.98 : 150.98, 0.04);
+      set_second(n, (n % 2 == 0) ? 32'h7FFF_FFFF : 32'h8000_0000, 32'h8765_4321 + 32'(n << 24));
+    end
     wait_input_frame(j + 16);
     epoch_at_slot(254);
     j = last_switch - 3;
 
     // every lane, and a shadow write on lane 3 that meets the strobe
-    for (int n = 0; n < lanes_n; n++)
+    for (int n = 0; n < lanes_n; n++) begin
       set_lane(n, n == 0 ? 140.75 : 120.75, 0.0);
+      set_second(n, 32'h0, 32'h2468_ACE0 - 32'(n << 26));
+    end
     wait_input_frame(j + 16);
     epoch_meeting_write(255, lane_addr(3, O_SHD), 32'(q22(131.5)), 6);
     rd_check(16'h000C);
@@ -2460,6 +2588,7 @@
       rd_check(lane_addr(n, O_SHD));
       rd_check(lane_addr(n, O_SHR));
     end
+    require(offset_in_flight > 0, "spectra in flight across a switch of the offset");
     $display("FIGURE lane_spectrum_skew %0d", skew_max);
   endtask
 
@@ -2621,7 +2750,7 @@
 
   // Steps shortly after other steps, the second one large; deferred frames keep their whole residual
   task automatic test_deferral();
-    int  j0, span;
+    int  j0, span, wraps;
     real m0;
     int  gap [LANES];
     real x [LANES];
@@ -2637,8 +2766,9 @@
     end
 
     // Lane 0's word 0 holds 65,025 in both halves. Its frames deferred from delay 2 to 512 have the
-    // slope 0xFF00_0000, so channel 128 lands on table index 512, where c = s = -65,025. The bench
-    // drives that channel with -32768 - j32768, whose real part must saturate to 0x7FFF.
+    // slope 0xFF00_0000 and the offset 0xA000_0000, so channel 32 lands on table index 512, where
+    // c = s = -65,025. The bench drives every channel at that index with -32768 - j32768, whose real
+    // part must saturate to 0x7FFF.
     wrap_lane = 0;
 
     // a small step 1, 2, 3, 8 or 13 frames before a large one: up to 512 on lanes 0 to 3, the
@@ -2651,19 +2781,24 @@
     for (int n = 0; n < lanes_n; n++) begin
       m0 = x[n] - r[n] * real'(span - gap[n]) + r[n] / 2.0;
       set_lane(n, m0, r[n]);
+      wr32(lane_addr(n, O_PHASE), 32'h2000_0000 + 32'(n << 26));
     end
     j0 = (nb_acc >> 8) + 1;
     wait_input_frame(j0);
     epoch_request(0, 0);
-    for (int n = 0; n < lanes_n; n++)
+    for (int n = 0; n < lanes_n; n++) begin
       set_lane(n, load[n], (n == 4 || n == 5) ? r[n] : 0.0);
+      wr32(lane_addr(n, O_PHASE), 32'hA000_0000 + 32'(n << 22));
+    end
     wait_input_frame(j0 + span);
     epoch_request(0, 0);
     wait_all_past(last_switch + 14);
 
     // a step at every index, up and then down, so residuals of many samples of either sign come through
-    for (int n = 0; n < lanes_n; n++)
+    for (int n = 0; n < lanes_n; n++) begin
       set_lane(n, 200.5 + 10.0 * n, 1.01);
+      wr32(lane_addr(n, O_PHASE), 32'h5555_5555 * 32'(n + 1));
+    end
     wait_input_frame(last_switch - 3 + 16);
     epoch_request(0, 0);
     for (int n = 0; n < lanes_n; n++)
@@ -2672,13 +2807,20 @@
     epoch_request(0, 0);
     for (int n = 0; n < lanes_n; n++)
       set_lane(n, 150.5 + 5.0 * n, 0.0);
+
+    // lane 0 at a whole delay with a half-turn offset puts every channel on table index 512
+    set_lane(0, 150.0, 0.0);
+    wr32(lane_addr(0, O_PHASE), 32'h8000_0000);
+    wraps = wrap_checked;
     wait_input_frame(last_switch - 3 + 16);
     epoch_request(0, 0);
     wait_all_past(last_switch + 6);
     drain();
     quiet_check();
+    require(wrap_checked > wraps + 200, "full-scale channels at table index 512 from a half-turn offset");
+    require(wraps > 0, "a full-scale channel at table index 512 from a deferred step");
     require(defers_forced > 0, "a step deferred outside the tolerance band");
-    require(wrap_checked > 0, "a full-scale channel at table index 512 with word 0 above 1.0");
+    require(offset_deferred > 0, "deferred frames rotated with an offset");
     for (int n = 0; n < lanes_n; n++)
       require(defers[n] > 0, $sformatf("a deferred step on lane %0d", n));
 
@@ -2701,12 +2843,19 @@
     valid_mode = 2;
     load_table(0, 1'b0);
     load_table(1, 1'b0);
-    for (int n = 0; n < lanes_n; n++)
+    for (int n = 0; n < lanes_n; n++) begin
       set_lane(n, 30.3 + 11.1 * n, (n % 2) ? 0.045 : -0.045);
+      set_second(n, 32'h7FFF_0000, 32'h3000_0000 + 32'(n << 25));
+    end
     epoch_request(0, 0);
     set_rotation(0, 1'b1);
     set_rotation(1, 1'b1);
     wait_clk(5000);
+    for (int n = 0; n < lanes_n; n++)
+      wr32(lane_addr(n, O_PHASE), 32'h9000_0000 + 32'(n) * 32'h0111_0000);
+    wait_input_frame(last_switch - 3 + 16);
+    epoch_request(0, 0);
+    wait_all_past(last_switch + 3);
     while (!(fr_active[0] && fr_beat[0] == 100))
       @(posedge clk);
     inject_after_rst = 1'b1;
@@ -2729,6 +2878,8 @@
     wr32(lane_addr(2, O_SHD), 32'h0123_4567);
     wait_pclk(12);
     rd_check(lane_addr(2, O_SHD));
+    rd_check(lane_addr(0, O_ACCEL));
+    rd_check(lane_addr(1, O_PHASE));
     rd_check(lane_addr(0, O_TABLE + 12'h014));
     rd_check(16'h0004);
     wait_clk(1200);
@@ -2877,6 +3028,10 @@
   task automatic test_saturation();
     real d0 [LANES];
     real r0 [LANES];
+    int  other;
+    int  index;
+    longint decided_at;
+    bit [31:0] status;
     // Lanes step every 10 frames here and lane 3 at consecutive indices, far more often than once in
     // 24 frames, so the bound on the skew between lanes does not apply and only the frame order is checked.
     skew_check = 1'b0;
@@ -2914,6 +3069,104 @@
       rd_check(lane_addr(n, O_ACTIVE));
     end
     quiet_check();
+
+    // Second-order model. Lanes 0 and 1 dip below 0 while ACCEL turns the rate, and must come back as
+    // the polynomial does (lane 1 rotates, with an offset just under one table step so that any slope
+    // moves channel 1). Lane 5 does the same above 512.0, lane 6 across an integer. The rate saturates
+    // at the top on lane 2 and at the bottom on lane 3, the model delay alone on lane 4, and lane 7
+    // comes down from 520.0.
+    valid_mode = 1;
+    set_words(0, 32'h0000_0000, 32'hFFFF_FFCE, 32'h4000_0000, 32'h0);
+    set_words(1, 32'h0000_0000, 32'hFFFF_FF9C, 32'h7FFF_FFFF, 32'h003F_FFFF);
+    set_words(2, 32'h0000_0000, 32'h7FFF_FFFF, 32'h7FFF_FFFF, 32'h0);
+    set_words(3, 32'h8000_0000, 32'h8000_0000, 32'hFFFF_FFFF, 32'h0);
+    set_words(4, 32'h0000_0000, 32'h7FFF_FFFF, 32'h8000_0000, 32'h0);
+    set_words(5, 32'h8000_0000, 32'h0000_0064, 32'h8000_0001, 32'h003F_FFFF);
+    set_words(6, 32'h1940_0000, 32'hFFFF_FFF8, 32'h7FFF_FFFF, 32'h0);
+    set_words(7, 32'h8200_0000, 32'hFFFE_0000, 32'h0000_0000, 32'h0);
+    epoch_request(0, 0);
+
+    // frame by frame on lanes 0 and 1: the delay read, and bit 0 cleared and read again
+    for (int k = last_switch; k < last_switch + 460; k++) begin
+      wait_index(1, k + 1);
+      rd_check(lane_addr(1, O_ACTIVE));
+      rd_check(lane_addr(0, O_ACTIVE));
+      wr32(lane_addr(1, O_STATUS), 32'h0000_0001);
+      rd_check(lane_addr(1, O_STATUS));
+      if (k % 32 == 0)
+        for (int n = 2; n < lanes_n; n++) begin
+          rd_check(lane_addr(n, O_STATUS));
+          rd_check(lane_addr(n, O_ACTIVE));
+        end
+    end
+    drain();
+    quiet_check();
+    require(mdl[0].m > 0 && mdl[1].m > 0, "lanes 0 and 1 back above 0");
+    require(d_prev[5] == 511 && d_prev[6] == 101 && d_prev[7] < 512, "lanes 5 to 7 stepped by the model");
+    require(st_bits[2][6] && st_bits[3][6], "rate saturated on lanes 2 and 3");
+    require(st_bits[2][7] && st_bits[3][7] && st_bits[4][7], "model delay saturated on lanes 2 to 4");
+    for (int n = 2; n < 5; n++) begin
+      wr32(lane_addr(n, O_STATUS), 32'h0000_00C0);
+      rd_check(lane_addr(n, O_STATUS));
+    end
+
+    // Every lane past 512.0 by the rate alone. With ACCEL at 0 and a quarter-sample rate, the 32 fraction
+    // bits below the read stay 0, so M above 512.0 (first 512.25, three indices after the switch) shows
+    // only in the bits that the read keeps.
+    valid_mode = 1;
+    for (int n = 0; n < lanes_n; n++) begin
+      set_lane(n, 511.5, 0.25);
+      set_second(n, 32'h0, 32'h0);
+    end
+    epoch_request(0, 0);
+
+    // Lane 0 at every index, and one other lane in turn. The bench gives a status bit 300 cycles to
+    // appear, more than one frame, so lane 0's bit 1 is cleared only every third index and the other
+    // lanes' on each visit, to leave every clear a later read that must see the bit again.
+    for (int i = 0; i < 16; i++) begin
+      wait_index(0, last_switch + i + 1);
+      other = 1 + i % (lanes_n - 1);
+      rd_check(lane_addr(0, O_ACTIVE));
+      rd_check(lane_addr(0, O_STATUS));
+      rd_check(lane_addr(other, O_ACTIVE));
+      rd_check(lane_addr(other, O_STATUS));
+      wr32(lane_addr(other, O_STATUS), 32'h0000_0002);
+      if (i % 3 == 2)
+        wr32(lane_addr(0, O_STATUS), 32'h0000_0002);
+    end
+    drain();
+    quiet_check();
+    for (int n = 0; n < lanes_n; n++)
+      require(d_prev[n] == 512 && $signed({{2{mdl[n].model[65]}}, mdl[n].model}) > READ_MAX,
+              $sformatf("lane %0d held at 512 with M above it", n));
+
+    // The rate held at its limit by a small ACCEL. From SHADOW_RATE 0x7FFF_FFFF and ACCEL 0x03FF_FFFF
+    // the rate sum is clamped first at n = 65, and again at every later index, since each adds ACCEL to
+    // the limit. The model steps an index only after the commit at cycle 224 of the slot whose cycle 64
+    // decided the index before, so bit 6 cleared right after a decision must be set again by the next.
+    valid_mode = 1;
+    for (int n = 0; n < lanes_n; n++)
+      set_words(n, 32'h0000_0000, 32'h7FFF_FFFF, 32'h03FF_FFFF, 32'h0);
+    epoch_request(0, 0);
+    wait_all_past(last_switch + 66);
+    for (int n = 0; n < lanes_n; n++) begin
+      require(mdl[n].rate == 64'h7FFF_FFFF_FFFF_FFFF, $sformatf("lane %0d's rate at its limit", n));
+      wait_index(n, next_k[n] + 1);
+      decided_at = cyc;
+      for (int i = 0; i < 2; i++) begin
+        index = next_k[n];
+        wr32(lane_addr(n, O_STATUS), 32'h0000_0040);
+        if (cyc - decided_at > 120)
+          fail($sformatf("bench: lane %0d's bit 6 cleared %0d cycles after a decision, too late", n, cyc - decided_at));
+        wait_index(n, index + 1);
+        decided_at = cyc;
+        rd32(lane_addr(n, O_STATUS), status);
+        if (!status[6])
+          fail($sformatf("lane %0d: STATUS bit 6 is clear after index %0d, whose rate sum is clamped", n, index));
+      end
+    end
+    drain();
+    quiet_check();
   endtask
 
   // Epochs in the last cycles of an input frame at integer delay 512
@@ -2970,6 +3223,8 @@
     rd_check(16'h0004);
     rd_check(16'h000C);
     rd_check(lane_addr(1, O_SHD));
+    rd_check(lane_addr(2, O_ACCEL));
+    rd_check(lane_addr(2, O_PHASE));
 
     // spectra with an empty slope queue are dropped and counted
     fb_inject[5] = 2;
@@ -2984,7 +3239,7 @@
     wr32(lane_addr(5, O_STATUS), 32'h0000_0008);
     rd_check(lane_addr(5, O_STATUS));
 
-    // read-write registers and reserved words
+    // read-write registers
     for (int n = 0; n < lanes_n; n++) begin
       wr32(lane_addr(n, O_CONTROL), 32'hFFFF_FFFE);
       rd_check(lane_addr(n, O_CONTROL));
@@ -3078,11 +3333,26 @@
   task automatic test_long_count();
     bring_up();
     valid_mode = 1;
+
+    // Even lanes start 0.1 above an integer and ACCEL turns their rate near index 2,000, so they step
+    // down at index 481 and up again at 3,531. Odd lanes slow a rate of 0.005 with the largest negative
+    // ACCEL, about one sample less over the run.
     for (int n = 0; n < lanes_n; n++)
-      set_lane(n, 33.5 + 17.0 * n, 0.0);
+      if (n % 2 == 0)
+        set_words(n, 32'(q22(33.1 + 17.0 * n)), 32'hFFFF_FC18, 32'h7FFF_FFFF, 32'h0);
+      else
+        set_words(n, 32'(q22(33.5 + 17.0 * n)), 32'(q22(0.005)), 32'h8000_0000, 32'h0);
     epoch_request(0, 0);
     chain_lane(6);
+    for (int j = 64; j < 4090; j += 64) begin
+      wait_input_frame(j);
+      for (int n = 0; n < lanes_n; n++)
+        rd_check(lane_addr(n, O_ACTIVE));
+    end
     wait_input_frame(4090);
+    for (int n = 0; n < lanes_n; n += 2)
+      require(mdl[n].rate > 0 && d_prev[n] == 33 + 17 * n, $sformatf("lane %0d turned by ACCEL and back", n));
+    require(steps_taken >= 3 * LANES, "steps from the second-order model");
     for (int n = 0; n < lanes_n; n++)
       set_lane(n, 58.25 + 17.0 * n, 0.0);
     wait_input_frame(4094);
