diff -Naur a/rtl/rze.sv b/rtl/rze.sv
--- a/rtl/rze.sv	2026-12-22 03:51:55.233502430 +0000
+++ b/rtl/rze.sv	2026-12-22 04:19:00.506605873 +0000
@@ -190,8 +190,10 @@
   logic                     line_first;
   logic                     line_last;
   logic                     line_frame_end;
+  logic                     line_stripe;
   logic                     line_done;
   logic                     window_idle;
+  logic [1:0][PIX_W-1:0]    white_level;
   logic                     fifo_empty;
   logic                     fifo_aborted;
   logic                     bist_done;
@@ -236,8 +238,10 @@
     .line_first     (line_first),
     .line_last      (line_last),
     .line_frame_end (line_frame_end),
+    .line_stripe    (line_stripe),
     .line_done      (line_done),
     .window_idle    (window_idle),
+    .white_level    (white_level),
     .fifo_empty     (fifo_empty),
     .fifo_aborted   (fifo_aborted),
     .bist_go        (bist_go),
@@ -308,6 +312,7 @@
   logic                                         snap_eos;
   logic                                         snap_eof;
   logic                                         snap_last;
+  logic                                         snap_stripe;
 
   rze_window u_window (
     .clk            (clk_core),
@@ -323,6 +328,7 @@
     .line_first     (line_first),
     .line_last      (line_last),
     .line_frame_end (line_frame_end),
+    .line_stripe    (line_stripe),
     .line_done      (line_done),
     .rd_en          (rd_en),
     .rd_addr        (rd_addr),
@@ -343,6 +349,7 @@
     .snap_eos       (snap_eos),
     .snap_eof       (snap_eof),
     .snap_last      (snap_last),
+    .snap_stripe    (snap_stripe),
     .idle           (window_idle),
     .dp_active      (dp_active)
   );
@@ -358,6 +365,7 @@
   logic                               pair_eos;
   logic                               pair_eof;
   logic                               pair_last;
+  logic                               round_stripe;
 
   rze_direction #(
     .SITES (SITES)
@@ -389,11 +397,13 @@
     .snap_eos       (snap_eos),
     .snap_eof       (snap_eof),
     .snap_last      (snap_last),
+    .snap_stripe    (snap_stripe),
     .lane_w         (lane_w),
     .lane_q         (lane_q),
     .plane          (plane),
     .plane_fx       (plane_fx),
     .plane_fy       (plane_fy),
+    .round_stripe   (round_stripe),
     .pair_valid     (pair_valid),
     .pair_eol       (pair_eol),
     .pair_eos       (pair_eos),
@@ -402,19 +412,23 @@
   );
 
   rze_phase_interp u_interp0 (
-    .clk   (datapath_clk),
-    .plane (plane[0]),
-    .fx    (plane_fx[0]),
-    .fy    (plane_fy),
-    .pix   (pair_pix[0])
+    .clk         (datapath_clk),
+    .plane       (plane[0]),
+    .fx          (plane_fx[0]),
+    .fy          (plane_fy),
+    .white_level (white_level),
+    .stripe      (round_stripe),
+    .pix         (pair_pix[0])
   );
 
   rze_phase_interp u_interp1 (
-    .clk   (datapath_clk),
-    .plane (plane[1]),
-    .fx    (plane_fx[1]),
-    .fy    (plane_fy),
-    .pix   (pair_pix[1])
+    .clk         (datapath_clk),
+    .plane       (plane[1]),
+    .fx          (plane_fx[1]),
+    .fy          (plane_fy),
+    .white_level (white_level),
+    .stripe      (round_stripe),
+    .pix         (pair_pix[1])
   );
 
   // OUTPUT FIFO
diff -Naur a/rtl/rze_phase_interp.sv b/rtl/rze_phase_interp.sv
--- a/rtl/rze_phase_interp.sv	2026-12-22 03:51:55.234075843 +0000
+++ b/rtl/rze_phase_interp.sv	2026-12-22 04:01:00.017030074 +0000
@@ -9,6 +9,10 @@
   input  logic [5:0]                    fx,
   input  logic [5:0]                    fy,
 
+  // clip levels by stripe parity, and the pair's parity, cycle 12
+  input  logic [1:0][PIX_W-1:0]         white_level,
+  input  logic                          stripe,
+
   // output pixel, cycle 13
   output logic [PIX_W-1:0]              pix
 );
@@ -59,11 +63,21 @@
     area_q <= 15'(sum >> 11);
   end
 
-  // CYCLE 13: ROUND
+  // CYCLE 13: ROUND AND CLIP
   // The weights sum to 4096 and no plane value exceeds 16383, so the rounded
   // result stays within 14 bits and needs no clamp.
+  // The clip compares the value before rounding and lets the rounding bit
+  // decide a tie, so the compare does not wait for the rounding carry.
+  logic [PIX_W-1:0] level;
+  logic [PIX_W-1:0] rounded;
+  logic             over;
+
+  assign level = white_level[stripe];
+  assign rounded = area_q[25:12] + PIX_W'(area_q[11]);
+  assign over = (level != '0) & ((area_q[25:12] > level) | (area_q[11] & (area_q[25:12] == level)));
+
   always_ff @(posedge clk) begin
-    pix <= area_q[25:12] + PIX_W'(area_q[11]);
+    pix <= over ? level : rounded;
   end
 
 endmodule
diff -Naur a/rtl/rze_pkg.sv b/rtl/rze_pkg.sv
--- a/rtl/rze_pkg.sv	2026-12-22 03:51:55.234075843 +0000
+++ b/rtl/rze_pkg.sv	2026-12-22 04:19:00.504939955 +0000
@@ -15,6 +15,7 @@
 
   // STRIPE CONFIGURATION
   typedef struct packed {
+    logic [13:0] white_level;  // zero turns the clip off
     logic [11:0] in_width;
     logic [13:0] in_height;
     logic [12:0] out_width;
diff -Naur a/rtl/rze_recon.sv b/rtl/rze_recon.sv
--- a/rtl/rze_recon.sv	2026-12-22 03:51:55.234075843 +0000
+++ b/rtl/rze_recon.sv	2026-12-22 03:57:37.145515867 +0000
@@ -22,6 +22,7 @@
   input  logic                                          snap_eos,
   input  logic                                          snap_eof,
   input  logic                                          snap_last,
+  input  logic                                          snap_stripe,
 
   // weights from the direction estimator
   input  logic [SITES/2-1:0][2:0]                       lane_q,          // cycle 5
@@ -32,6 +33,9 @@
   output logic [1:0][5:0]                               plane_fx,        // [output]
   output logic [5:0]                                    plane_fy,
 
+  // stripe parity of the pair in the interpolators' round stage, cycle 12
+  output logic                                          round_stripe,
+
   // valid and markers, aligned with the interpolators' results, cycle 13
   output logic                                          pair_valid,
   output logic                                          pair_eol,
@@ -61,6 +65,7 @@
   logic [LAST:FIRST] eos_q;
   logic [LAST:FIRST] eof_q;
   logic [LAST:FIRST] last_q;
+  logic [LAST-1:FIRST] stripe_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -69,12 +74,14 @@
       eos_q <= '0;
       eof_q <= '0;
       last_q <= '0;
+      stripe_q <= '0;
     end else begin
       valid_q <= {valid_q[LAST-1:FIRST], snap_valid};
       eol_q <= {eol_q[LAST-1:FIRST], snap_eol};
       eos_q <= {eos_q[LAST-1:FIRST], snap_eos};
       eof_q <= {eof_q[LAST-1:FIRST], snap_eof};
       last_q <= {last_q[LAST-1:FIRST], snap_last};
+      stripe_q <= {stripe_q[LAST-2:FIRST], snap_stripe};
     end
   end
 
@@ -83,6 +90,7 @@
   assign pair_eos = eos_q[LAST];
   assign pair_eof = eof_q[LAST];
   assign pair_last = last_q[LAST];
+  assign round_stripe = stripe_q[LAST-1];
 
   // LAYOUT OF THE SITES
   // Site (i, c) is row r0+i, column b+c. The non-green site of column c is on
diff -Naur a/rtl/rze_ring_node.sv b/rtl/rze_ring_node.sv
--- a/rtl/rze_ring_node.sv	2026-12-22 03:51:55.234075843 +0000
+++ b/rtl/rze_ring_node.sv	2026-12-22 03:57:37.139102763 +0000
@@ -33,6 +33,8 @@
   localparam logic [7:0] ADDR_BIST_FAIL   = 8'h24;
   localparam logic [7:0] ADDR_BIST_FAIL_H = 8'h25;
   localparam logic [7:0] ADDR_LAST_CFG    = 8'h13;
+  localparam logic [7:0] ADDR_WHITE_LEVEL = 8'h16;
+  localparam logic [7:0] ADDR_WHITE_LEVEL_H = 8'h17;
 
   // WRITE STATUS
   localparam logic [7:0] WRITE_DONE     = 8'h00;
@@ -143,8 +145,11 @@
   logic [3:0] ring_errors_q;
   logic [3:0] error_set;
   logic [3:0] error_clear;
+  logic       level_address;
+  logic       level_write;
 
   assign cfg_address = addr_q <= ADDR_LAST_CFG;
+  assign level_address = (addr_q == ADDR_WHITE_LEVEL) | (addr_q == ADDR_WHITE_LEVEL_H);
   assign command_ok = (ring_in_data == 8'h01) | (ring_in_data == 8'h02) | (ring_in_data == 8'h04);
 
   always_comb begin
@@ -175,6 +180,17 @@
       error_set[RERR_BAD_ADDRESS] = exec_write;
     end
     error_set[RERR_GEOMETRY] = check_done & ~check_pass;
+
+    // WHITE LEVEL
+    // 0x16 and 0x17 take the unused-address branch above, so their outcome
+    // is set here, after it.
+    level_write = 1'b0;
+    if (level_address) begin
+      write_status = cmd_open ? WRITE_OPEN : WRITE_DONE;
+      error_set[RERR_WRITE_REFUSED] = exec_write & cmd_open;
+      error_set[RERR_BAD_ADDRESS] = 1'b0;
+      level_write = exec_write & ~cmd_open;
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -213,6 +229,11 @@
         5'h12: cfg_q.y_start[29:24] <= ring_in_data[5:0];
         default: {cfg_q.last, cfg_q.out_cfa, cfg_q.in_cfa, cfg_q.right_edge, cfg_q.left_edge} <= ring_in_data[6:0];
       endcase
+    end else if (level_write) begin
+      if (addr_q[0])
+        cfg_q.white_level[13:8] <= ring_in_data[5:0];
+      else
+        cfg_q.white_level[7:0] <= ring_in_data;
     end
   end
 
@@ -288,6 +309,8 @@
       out_byte = write_status;
     if (exec_read)
       out_byte = read_value;
+    if (exec_read && level_address)
+      out_byte = addr_q[0] ? {2'b0, cfg_q.white_level[13:8]} : cfg_q.white_level[7:0];
   end
 
   always_ff @(posedge clk) begin
diff -Naur a/rtl/rze_stripe_ctrl.sv b/rtl/rze_stripe_ctrl.sv
--- a/rtl/rze_stripe_ctrl.sv	2026-12-22 03:51:55.234075843 +0000
+++ b/rtl/rze_stripe_ctrl.sv	2026-12-22 03:57:37.140811051 +0000
@@ -49,9 +49,13 @@
   output logic                            line_first,
   output logic                            line_last,
   output logic                            line_frame_end,
+  output logic                            line_stripe,    // parity of the line's stripe
   input  logic                            line_done,
   input  logic                            window_idle,
 
+  // interpolators
+  output logic [1:0][PIX_W-1:0]           white_level,    // by stripe parity
+
   // output FIFO
   input  logic                            fifo_empty,
   input  logic                            fifo_aborted,
@@ -299,6 +303,19 @@
 
   assign rd_cfg = rd_cfg_q;
 
+  // WHITE LEVELS
+  // The low bit of the reader pointer is the parity of the stripe started
+  // last. Each stripe's level is held in the entry of its parity, because the
+  // last line of a stripe can still be in the datapath after the next starts.
+  logic [PIX_W-1:0] white_level_q [2];
+
+  always_ff @(posedge clk) begin
+    if (reader_start)
+      white_level_q[~reader_ptr_q[0]] <= queue_q[reader_ptr_q[0]].white_level;
+  end
+
+  assign white_level = {white_level_q[1], white_level_q[0]};
+
   // LINE SEQUENCE
   logic [Y_W-1:0]    y_q;
   logic [LINE_W-1:0] line_q;
@@ -419,6 +436,7 @@
   logic                     line_first_q;
   logic                     line_last_q;
   logic                     line_frame_end_q;
+  logic                     line_stripe_q;
 
   always_ff @(posedge clk) begin
     if (rd_state_q == R_MAP_B) begin
@@ -430,6 +448,7 @@
       line_first_q <= line_q == '0;
       line_last_q <= last_line;
       line_frame_end_q <= last_line & rd_cfg_q.last;
+      line_stripe_q <= reader_ptr_q[0];
     end
   end
 
@@ -442,6 +461,7 @@
   assign line_first = line_first_q;
   assign line_last = line_last_q;
   assign line_frame_end = line_frame_end_q;
+  assign line_stripe = line_stripe_q;
 
   // BUFFER RELEASE
   // Rows leave in the order they were granted. A row goes once no handed or
diff -Naur a/rtl/rze_window.sv b/rtl/rze_window.sv
--- a/rtl/rze_window.sv	2026-12-22 03:51:55.234075843 +0000
+++ b/rtl/rze_window.sv	2026-12-22 04:19:00.505730846 +0000
@@ -17,6 +17,7 @@
   input  logic                                        line_first,
   input  logic                                        line_last,
   input  logic                                        line_frame_end,
+  input  logic                                        line_stripe,
   output logic                                        line_done,
 
   // line buffer reads
@@ -43,6 +44,7 @@
   output logic                                        snap_eos,
   output logic                                        snap_eof,
   output logic                                        snap_last,      // FLAGS.LAST of the pair's stripe
+  output logic                                        snap_stripe,
 
   // activity
   output logic                                        idle,           // no line held, nothing in flight
@@ -121,6 +123,7 @@
   logic               next_out0_t_q;
   logic               next_last_q;
   logic               next_frame_end_q;
+  logic               next_line_stripe_q;
   logic               next_stripe_last_q;
   logic [X_W-1:0]     next_x_q;
   logic [16:0]        next_step_q;
@@ -145,6 +148,7 @@
       next_out0_t_q <= line_out0_t;
       next_last_q <= line_last;
       next_frame_end_q <= line_frame_end;
+      next_line_stripe_q <= line_stripe;
       next_stripe_last_q <= rd_cfg.last;
       next_x_q <= rd_cfg.x_start[X_W-1:0];
       next_step_q <= rd_cfg.step;
@@ -554,6 +558,7 @@
   logic               out0_t_q;
   logic               last_line_q;
   logic               frame_end_q;
+  logic               line_stripe_q;
   logic               stripe_last_q;
   logic [X_W-1:0]     x_advanced;
   logic [X_W-1:0]     x_half;
@@ -624,6 +629,7 @@
       out0_t_q <= next_out0_t_q;
       last_line_q <= next_last_q;
       frame_end_q <= next_frame_end_q;
+      line_stripe_q <= next_line_stripe_q;
       stripe_last_q <= next_stripe_last_q;
     end else begin
       if (flush_go) begin
@@ -652,6 +658,7 @@
   logic       pair_eol_q;
   logic       pair_eos_q;
   logic       pair_eof_q;
+  logic       pair_stripe_q;
   logic       pair_last_q;
 
   always_ff @(posedge clk) begin
@@ -666,6 +673,7 @@
     pair_eol_q <= last_pair_q;
     pair_eos_q <= last_pair_q & last_line_q;
     pair_eof_q <= last_pair_q & last_line_q & frame_end_q;
+    pair_stripe_q <= line_stripe_q;
     pair_last_q <= stripe_last_q;
   end
 
@@ -750,11 +758,13 @@
       snap_eol <= 1'b0;
       snap_eos <= 1'b0;
       snap_eof <= 1'b0;
+      snap_stripe <= 1'b0;
     end else begin
       snap_valid <= issue_q;
       snap_eol <= issue_q & pair_eol_q;
       snap_eos <= issue_q & pair_eos_q;
       snap_eof <= issue_q & pair_eof_q;
+      snap_stripe <= pair_stripe_q;
     end
   end
 
