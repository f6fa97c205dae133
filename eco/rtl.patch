--- a/rtl/cce_ctx_pipe.sv
+++ b/rtl/cce_ctx_pipe.sv
@@ -53,7 +53,8 @@
   // COUNTERS
   output logic [15:0]  drop_cpl_count,
   output logic [15:0]  drop_evt_count,
-  output logic [15:0]  proto_count
+  output logic [15:0]  proto_count,
+  output logic [7:0]   held_count
 );
 
   // Event kinds, one-hot through the pipeline
@@ -565,6 +566,7 @@
   logic        credited;
   logic        completed;
   logic        pacing_in_nz;
+  logic        pacing_one;
   logic [3:0]  inflight_in;
   logic        short_next;
   logic [31:0] sum_cur_len;
@@ -594,6 +596,8 @@
   logic        drop_request;
   logic        placeable;
   logic [4:0]  commands;
+  logic        allowed;
+  logic        held;
   logic        may_send;
   logic        room;
   logic        send;
@@ -611,6 +615,7 @@
   logic        count_drop_evt;
   logic        count_drop_cpl;
   logic        count_proto;
+  logic        count_held;
   logic        open_done_next;
   logic        open_ok_next;
   logic        close_done_next;
@@ -635,6 +640,7 @@
     count_drop_evt  = 1'b0;
     count_drop_cpl  = 1'b0;
     count_proto     = 1'b0;
+    count_held      = 1'b0;
     open_done_next  = 1'b0;
     open_ok_next    = 1'b0;
     close_done_next = 1'b0;
@@ -689,6 +695,7 @@
               accum[3] = accum[3] | req_vld | rsp_wait;
               req_vld  = 1'b0;
               rsp_wait = 1'b0;
+              spare[0] = 1'b0;
             end
           end
           default: begin
@@ -757,6 +764,7 @@
       close_done_next = 1'b1;
       release_next    = (state == ST_OPEN);
       state           = ST_CLOSED;
+      spare[0]        = 1'b0;
     end
 
     evaluate = (state == ST_OPEN) & flags[0];
@@ -769,6 +777,8 @@
     fits_next    = {4'd0, req_len} < nxt_cnt;
     residual_nz  = move ? (nxt_cnt != 16'd0) : (cur_res != 16'd0);
     credit_nz    = opened ? flags[2] : (pacing_in_nz | (credited & flags[1]));
+    pacing_one   = opened ? (open_pacing == 8'd1) :
+                   (credited & flags[1]) ? (~pacing_in_nz & (crd_count == 4'd1)) : (context_in[145:138] == 8'd1);
     below14      = opened | (completed ? (inflight_in != 4'd0) : (inflight_in != 4'd15));
     below13      = opened | (completed ? ((inflight_in != 4'd0) & (inflight_in != 4'd15)) : (inflight_in < 4'd14));
 
@@ -812,8 +822,11 @@
     drop_request = evaluate & serve_data & shorten & ~residual_nz;
     placeable    = fits | split | (shorten & residual_nz);
     commands     = (serve_data & split & (nxt_cnt != 16'd0)) ? 5'd2 : 5'd1;
-    may_send     = evaluate & (serve_rsp | (serve_data & placeable)) & credit_nz
+    allowed      = evaluate & (serve_rsp | (serve_data & placeable)) & credit_nz
                  & ((serve_data & split & (nxt_cnt != 16'd0)) ? below13 : below14);
+    // Revised credit rule
+    held         = allowed & serve_data & ack_out & pacing_one;
+    may_send     = allowed & ~held;
     send         = may_send & room;
     blocked      = (move_wanted & ~room) | (may_send & ~room);
 
@@ -823,6 +836,13 @@
     if (drop_request) begin
       req_vld  = 1'b0;
       accum[1] = accum[1] | ~cur_flag[2];
+      spare[0] = 1'b0;
+    end
+
+    // The held flag (spare bit 180) makes only the first hold of a request count.
+    if (held) begin
+      count_held = ~spare[0];
+      spare[0]   = 1'b1;
     end
 
     if (send) begin
@@ -833,6 +853,7 @@
         command0 = {cur_cmd, 1'b1, 1'b1, port, gen, xid, 12'd0, 12'd0, 32'd0};
       end else begin
         req_vld = 1'b0;
+        spare[0] = 1'b0;
         if (fits) begin
           cur_addr = move ? sum_nxt_len : sum_cur_len;
           cur_res  = move ? res_nxt_len : res_cur_len;
@@ -988,6 +1009,7 @@
   logic drop_evt_pulse;
   logic drop_cpl_pulse;
   logic proto_pulse;
+  logic held_pulse;
   logic drop_evt_clock;
   logic drop_cpl_clock;
   logic proto_clock;
@@ -997,10 +1019,12 @@
       drop_evt_pulse <= 1'b0;
       drop_cpl_pulse <= 1'b0;
       proto_pulse    <= 1'b0;
+      held_pulse     <= 1'b0;
     end else begin
       drop_evt_pulse <= e3_valid & count_drop_evt;
       drop_cpl_pulse <= e3_valid & count_drop_cpl;
       proto_pulse    <= e3_valid & count_proto;
+      held_pulse     <= e3_valid & count_held;
     end
   end
 
@@ -1032,4 +1056,13 @@
     end
   end
 
+  // HELD_COUNT takes an enable instead of a clock gate, so that its flops join existing clock leaves.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_count <= 8'd0;
+    end else if (held_pulse && held_count != 8'hFF) begin
+      held_count <= held_count + 8'd1;
+    end
+  end
+
 endmodule
--- a/rtl/cce_reg_core.sv
+++ b/rtl/cce_reg_core.sv
@@ -52,7 +52,8 @@
   input  logic        core_ready,
   input  logic [15:0] drop_cpl_count,
   input  logic [15:0] drop_evt_count,
-  input  logic [15:0] proto_count
+  input  logic [15:0] proto_count,
+  input  logic [7:0]  held_count
 );
 
   localparam logic [3:0] REG_OPEN     = 4'd4;
@@ -64,6 +65,7 @@
   localparam logic [3:0] REG_STAT_CNT = 4'd10;
   localparam logic [3:0] REG_DROPS    = 4'd11;
   localparam logic [3:0] REG_PROTO    = 4'd12;
+  localparam logic [3:0] REG_HELD     = 4'd13;
 
   localparam logic [2:0] IDLE       = 3'd0;
   localparam logic [2:0] OPEN_REQ   = 3'd1;
@@ -180,6 +182,7 @@
           REG_STAT_CNT: finish_data = {6'd0, stat_reserved, 6'd0, stat_count};
           REG_DROPS:    finish_data = {drop_evt_count, drop_cpl_count};
           REG_PROTO:    finish_data = {16'd0, proto_count};
+          REG_HELD:     finish_data = {24'd0, held_count};
           default:      finish_data = 32'd0;
         endcase
       end
--- a/rtl/reference/cce_ctx_pipe.sv
+++ b/rtl/reference/cce_ctx_pipe.sv
@@ -53,7 +53,8 @@
   // COUNTERS
   output logic [15:0]  drop_cpl_count,
   output logic [15:0]  drop_evt_count,
-  output logic [15:0]  proto_count
+  output logic [15:0]  proto_count,
+  output logic [7:0]   held_count
 );
 
   // Event kinds, one-hot through the pipeline
@@ -521,6 +522,8 @@
   logic        drop_request;
   logic        placeable;
   logic [4:0]  commands;
+  logic        allowed;
+  logic        held;
   logic        may_send;
   logic        room;
   logic        send;
@@ -538,6 +541,7 @@
   logic        count_drop_evt;
   logic        count_drop_cpl;
   logic        count_proto;
+  logic        count_held;
   logic        open_done_next;
   logic        open_ok_next;
   logic        close_done_next;
@@ -555,6 +559,7 @@
     count_drop_evt  = 1'b0;
     count_drop_cpl  = 1'b0;
     count_proto     = 1'b0;
+    count_held      = 1'b0;
     open_done_next  = 1'b0;
     open_ok_next    = 1'b0;
     close_done_next = 1'b0;
@@ -609,6 +614,7 @@
               accum[3] = accum[3] | req_vld | rsp_wait;
               req_vld  = 1'b0;
               rsp_wait = 1'b0;
+              spare[0] = 1'b0;
             end
           end
           default: begin
@@ -677,6 +683,7 @@
       close_done_next = 1'b1;
       release_next    = (state == ST_OPEN);
       state           = ST_CLOSED;
+      spare[0]        = 1'b0;
     end
 
     evaluate = (state == ST_OPEN) & ~kind[K_CLEAR] & ~kind[K_CLOSE] & ~(kind[K_HDR] & hdr_malformed);
@@ -709,8 +716,11 @@
     drop_request = evaluate & serve_data & shorten & (cur_res == 16'd0);
     placeable    = fits | split | (shorten & (cur_res != 16'd0));
     commands     = (serve_data & split & (nxt_cnt != 16'd0)) ? 5'd2 : 5'd1;
-    may_send     = evaluate & (serve_rsp | (serve_data & placeable)) & (pacing != 8'd0)
+    allowed      = evaluate & (serve_rsp | (serve_data & placeable)) & (pacing != 8'd0)
                  & ({1'b0, inflight} + commands <= 5'd15);
+    // Revised credit rule
+    held         = allowed & serve_data & ack_out & (pacing == 8'd1);
+    may_send     = allowed & ~held;
     send         = may_send & room;
     blocked      = (move_wanted & ~room) | (may_send & ~room);
 
@@ -724,6 +734,13 @@
     if (drop_request) begin
       req_vld  = 1'b0;
       accum[1] = accum[1] | ~cur_flag[2];
+      spare[0] = 1'b0;
+    end
+
+    // The held flag (spare bit 180) makes only the first hold of a request count.
+    if (held) begin
+      count_held = ~spare[0];
+      spare[0]   = 1'b1;
     end
 
     if (send) begin
@@ -734,6 +751,7 @@
         command0 = {cur_cmd, 1'b1, 1'b1, port, gen, xid, 12'd0, 12'd0, 32'd0};
       end else begin
         req_vld = 1'b0;
+        spare[0] = 1'b0;
         if (fits) begin
           cur_addr = cur_addr + {19'd0, length};
           cur_res  = cur_res - {3'd0, length};
@@ -852,6 +870,7 @@
   logic drop_evt_pulse;
   logic drop_cpl_pulse;
   logic proto_pulse;
+  logic held_pulse;
   logic drop_evt_clock;
   logic drop_cpl_clock;
   logic proto_clock;
@@ -861,10 +880,12 @@
       drop_evt_pulse <= 1'b0;
       drop_cpl_pulse <= 1'b0;
       proto_pulse    <= 1'b0;
+      held_pulse     <= 1'b0;
     end else begin
       drop_evt_pulse <= e3_valid & count_drop_evt;
       drop_cpl_pulse <= e3_valid & count_drop_cpl;
       proto_pulse    <= e3_valid & count_proto;
+      held_pulse     <= e3_valid & count_held;
     end
   end
 
@@ -896,4 +917,13 @@
     end
   end
 
+  // HELD_COUNT takes an enable instead of a clock gate, so that its flops join existing clock leaves.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      held_count <= 8'd0;
+    end else if (held_pulse && held_count != 8'hFF) begin
+      held_count <= held_count + 8'd1;
+    end
+  end
+
 endmodule
--- a/rtl/twite_cce.sv
+++ b/rtl/twite_cce.sv
@@ -117,6 +117,7 @@
   logic [15:0]  drop_cpl_count;
   logic [15:0]  drop_evt_count;
   logic [15:0]  proto_count;
+  logic [7:0]   held_count;
 
   // REGISTER CROSSING
   logic         axi_up;
@@ -225,7 +226,8 @@
     .stat_post_data  (stat_post_data),
     .drop_cpl_count  (drop_cpl_count),
     .drop_evt_count  (drop_evt_count),
-    .proto_count     (proto_count)
+    .proto_count     (proto_count),
+    .held_count      (held_count)
   );
 
   // CHAIN SEQUENCER
@@ -371,7 +373,8 @@
     .core_ready     (core_ready),
     .drop_cpl_count (drop_cpl_count),
     .drop_evt_count (drop_evt_count),
-    .proto_count    (proto_count)
+    .proto_count    (proto_count),
+    .held_count     (held_count)
   );
 
 endmodule
