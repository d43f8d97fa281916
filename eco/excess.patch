diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 15:49:59.300475560 +0000
+++ b/design.json	2026-12-23 15:51:30.649588810 +0000
@@ -1,24 +1,24 @@
 {
   "top": "lvd",
   "files": [
-    "rtl/lvd_sync.sv",
-    "rtl/lvd_reset_sync.sv",
-    "rtl/lvd_clock_gate.sv",
-    "rtl/lvd_sram_met.sv",
-    "rtl/lvd_sram_sym.sv",
-    "rtl/lvd_sram_cand.sv",
-    "rtl/lvd_ring.sv",
-    "rtl/lvd_stack.sv",
-    "rtl/lvd_sym_in.sv",
-    "rtl/lvd_bmu.sv",
-    "rtl/lvd_acs_array.sv",
-    "rtl/lvd_met_bank.sv",
-    "rtl/lvd_walk.sv",
-    "rtl/lvd_cand_table.sv",
-    "rtl/lvd_crc.sv",
-    "rtl/lvd_out.sv",
-    "rtl/lvd_ctrl.sv",
-    "rtl/lvd.sv"
+    "build/excess/rtl/lvd_sync.sv",
+    "build/excess/rtl/lvd_reset_sync.sv",
+    "build/excess/rtl/lvd_clock_gate.sv",
+    "build/excess/rtl/lvd_sram_met.sv",
+    "build/excess/rtl/lvd_sram_sym.sv",
+    "build/excess/rtl/lvd_sram_cand.sv",
+    "build/excess/rtl/lvd_ring.sv",
+    "build/excess/rtl/lvd_stack.sv",
+    "build/excess/rtl/lvd_sym_in.sv",
+    "build/excess/rtl/lvd_bmu.sv",
+    "build/excess/rtl/lvd_acs_array.sv",
+    "build/excess/rtl/lvd_met_bank.sv",
+    "build/excess/rtl/lvd_walk.sv",
+    "build/excess/rtl/lvd_cand_table.sv",
+    "build/excess/rtl/lvd_crc.sv",
+    "build/excess/rtl/lvd_out.sv",
+    "build/excess/rtl/lvd_ctrl.sv",
+    "build/excess/rtl/lvd.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,11 +48,11 @@
   "bench": {
     "top": "lvd_tb",
     "files": [
-      "tb/lvd_tb.sv"
+      "build/excess/tb/lvd_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/excess/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -71,7 +71,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/lvd_model.py",
+  "model": "build/excess/model/lvd_model.py",
   "macros": [
     "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_2P_512x16_c2_bm_bist",
diff -ruN a/rtl/lvd.sv b/rtl/lvd.sv
--- a/rtl/lvd.sv	2026-12-23 15:49:59.298147405 +0000
+++ b/rtl/lvd.sv	2026-12-23 15:51:09.228123695 +0000
@@ -32,6 +32,7 @@
   logic            core_rst_n;
   logic [4:0]      cfg_list_size_m1;
   logic [8:0]      cfg_frame_len_m1;
+  logic [1:0]      cfg_excess_limit;
   logic            cfg_ready;
   logic            count_frame;
   logic            count_pass;
@@ -48,6 +49,7 @@
   logic [1:0]      bank_full;
   logic [1:0][8:0] bank_len_m1;
   logic [1:0][4:0] bank_list_m1;
+  logic [1:0][1:0] bank_excess_limit;
 
   logic            bm_request;
   logic            bm_request_bank;
@@ -137,6 +139,7 @@
     .core_rst_n       (core_rst_n),
     .cfg_list_size_m1 (cfg_list_size_m1),
     .cfg_frame_len_m1 (cfg_frame_len_m1),
+    .cfg_excess_limit (cfg_excess_limit),
     .cfg_ready        (cfg_ready),
     .count_frame      (count_frame),
     .count_pass       (count_pass),
@@ -154,24 +157,26 @@
 
   // symbol banks
   lvd_sym_in u_sym_in (
-    .clk              (clk),
-    .rst_n            (core_rst_n),
-    .sym_valid        (sym_valid),
-    .sym_ready        (sym_ready),
-    .sym_first        (sym_first),
-    .sym_data         (sym_data),
-    .cfg_list_size_m1 (cfg_list_size_m1),
-    .cfg_frame_len_m1 (cfg_frame_len_m1),
-    .cfg_ready        (cfg_ready),
-    .sym_write        (sym_write),
-    .sym_write_addr   (sym_write_addr),
-    .sym_wdata        (sym_wdata),
-    .sym_wmask        (sym_wmask),
-    .release_bank     (release_bank),
-    .release_index    (release_index),
-    .bank_full        (bank_full),
-    .bank_len_m1      (bank_len_m1),
-    .bank_list_m1     (bank_list_m1)
+    .clk               (clk),
+    .rst_n             (core_rst_n),
+    .sym_valid         (sym_valid),
+    .sym_ready         (sym_ready),
+    .sym_first         (sym_first),
+    .sym_data          (sym_data),
+    .cfg_list_size_m1  (cfg_list_size_m1),
+    .cfg_frame_len_m1  (cfg_frame_len_m1),
+    .cfg_excess_limit  (cfg_excess_limit),
+    .cfg_ready         (cfg_ready),
+    .sym_write         (sym_write),
+    .sym_write_addr    (sym_write_addr),
+    .sym_wdata         (sym_wdata),
+    .sym_wmask         (sym_wmask),
+    .release_bank      (release_bank),
+    .release_index     (release_index),
+    .bank_full         (bank_full),
+    .bank_len_m1       (bank_len_m1),
+    .bank_list_m1      (bank_list_m1),
+    .bank_excess_limit (bank_excess_limit)
   );
 
   lvd_sram_sym u_sym_ram (
@@ -344,6 +349,7 @@
     .bank_full         (bank_full),
     .bank_len_m1       (bank_len_m1),
     .bank_list_m1      (bank_list_m1),
+    .bank_excess_limit (bank_excess_limit),
     .release_bank      (release_bank),
     .release_index     (release_index),
     .bm_request        (bm_request),
diff -ruN a/rtl/lvd_ctrl.sv b/rtl/lvd_ctrl.sv
--- a/rtl/lvd_ctrl.sv	2026-12-23 15:49:59.298428590 +0000
+++ b/rtl/lvd_ctrl.sv	2026-12-23 15:51:25.904340255 +0000
@@ -5,6 +5,7 @@
   input  logic [1:0]      bank_full,
   input  logic [1:0][8:0] bank_len_m1,
   input  logic [1:0][4:0] bank_list_m1,
+  input  logic [1:0][1:0] bank_excess_limit,
   output logic            release_bank,
   output logic            release_index,
 
@@ -63,6 +64,7 @@
   logic        met_busy;
   logic [8:0]  frame_len_m1;
   logic [4:0]  frame_list_m1;
+  logic [1:0]  frame_excess_limit;
   logic        issue_on;
   logic [8:0]  issue_addr;
   logic        forward_on;
@@ -84,6 +86,9 @@
   logic        walk_launch;
   logic        search_end;
   logic [8:0]  top_step;
+  logic        excess_reached;
+  logic        excess_stop;
+  logic        list_stop;
 
   logic        emit_pending;
   logic [4:0]  emit_rank;
@@ -96,24 +101,26 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      frame_bank    <= 1'b0;
-      met_busy      <= 1'b0;
-      frame_len_m1  <= '0;
-      frame_list_m1 <= '0;
-      issue_on      <= 1'b0;
-      issue_addr    <= '0;
-      forward_on    <= 1'b0;
-      forward_addr  <= '0;
-      forward_done  <= 1'b0;
+      frame_bank         <= 1'b0;
+      met_busy           <= 1'b0;
+      frame_len_m1       <= '0;
+      frame_list_m1      <= '0;
+      frame_excess_limit <= '0;
+      issue_on           <= 1'b0;
+      issue_addr         <= '0;
+      forward_on         <= 1'b0;
+      forward_addr       <= '0;
+      forward_done       <= 1'b0;
     end else begin
       if (forward_start) begin
-        met_busy      <= 1'b1;
-        frame_len_m1  <= bank_len_m1[frame_bank];
-        frame_list_m1 <= bank_list_m1[frame_bank];
-        issue_on      <= 1'b1;
-        issue_addr    <= '0;
-        forward_on    <= 1'b1;
-        forward_addr  <= '0;
+        met_busy           <= 1'b1;
+        frame_len_m1       <= bank_len_m1[frame_bank];
+        frame_list_m1      <= bank_list_m1[frame_bank];
+        frame_excess_limit <= bank_excess_limit[frame_bank];
+        issue_on           <= 1'b1;
+        issue_addr         <= '0;
+        forward_on         <= 1'b1;
+        forward_addr       <= '0;
       end else if (search_end) begin
         met_busy     <= 1'b0;
         forward_done <= 1'b0;
@@ -169,9 +176,32 @@
     end
   end
 
+  // excess limit of the frame, 16 << code metric units, none at code 0
+  // The compare is registered off the start decision. No insert or pop falls in the cycle before a
+  // pop, so the flag holds the compare of the entry that the pop would take.
+  always_comb begin
+    case (frame_excess_limit)
+      2'd1:    excess_reached = stack_top[31:20] >= 12'd32;
+      2'd2:    excess_reached = stack_top[31:20] >= 12'd64;
+      2'd3:    excess_reached = stack_top[31:20] >= 12'd128;
+      default: excess_reached = 1'b0;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      excess_stop <= 1'b0;
+    end else begin
+      excess_stop <= excess_reached;
+    end
+  end
+
+  // a limit reached ends the list as an empty stack does
+  assign list_stop = stack_empty | excess_stop;
+
   assign search_start = forward_done & ~search_on & ~read_busy & walk_idle;
   assign crc_start    = search_on & walk_out & walk_idle & ~read_busy & ~crc_done;
-  assign more_walks   = ~last_rank & ~stack_empty;
+  assign more_walks   = ~last_rank & ~list_stop;
   assign next_walk    = crc_start & more_walks;
   assign search_end   = search_on & crc_done & (crc_pass | list_closed);
   assign top_step     = stack_top[19:11];
@@ -285,6 +315,8 @@
         else $error("lvd_ctrl: check of rank %0d started before its walk ended", walk_rank);
       assert (!(crc_start && last_rank != (walk_rank == frame_list_m1)))
         else $error("lvd_ctrl: last rank flag stale at the check of rank %0d", walk_rank);
+      assert (!(crc_start && excess_stop != excess_reached))
+        else $error("lvd_ctrl: excess flag stale at the check of rank %0d", walk_rank);
     end
   end
 
diff -ruN a/rtl/lvd_ring.sv b/rtl/lvd_ring.sv
--- a/rtl/lvd_ring.sv	2026-12-23 15:49:59.298587299 +0000
+++ b/rtl/lvd_ring.sv	2026-12-23 15:50:05.026067237 +0000
@@ -6,6 +6,7 @@
   /* verilator lint_on SYNCASYNCNET */
   output logic [4:0] cfg_list_size_m1,
   output logic [8:0] cfg_frame_len_m1,
+  output logic [1:0] cfg_excess_limit,
   output logic       cfg_ready,
   input  logic       count_frame,
   input  logic       count_pass,
@@ -25,13 +26,14 @@
   localparam logic [4:0] LIST_SIZE_DEFAULT    = 5'd7;
   localparam logic [8:0] FRAME_LENGTH_DEFAULT = 9'd511;
   localparam logic [8:0] FRAME_LENGTH_MIN     = 9'd23;
+  localparam logic [1:0] EXCESS_LIMIT_DEFAULT = 2'd0;
 
   /* verilator lint_off SYNCASYNCNET */
   logic        ring_reset_n;
   /* verilator lint_on SYNCASYNCNET */
   logic        update_action;
   logic [63:0] shift_register;
-  logic [13:0] cfg_hold;
+  logic [15:0] cfg_hold;
   logic        core_active;
   logic        core_active_last;
   logic        core_restarted;
@@ -73,9 +75,9 @@
   // shift register
   always_ff @(posedge ring_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
-      shift_register <= {48'd0, 2'b00, FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
+      shift_register <= {48'd0, EXCESS_LIMIT_DEFAULT, FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
     end else if (ring_capture) begin
-      shift_register <= {snapshot_copy, 2'b00, cfg_hold};
+      shift_register <= {snapshot_copy, cfg_hold};
     end else if (ring_shift) begin
       shift_register <= {ring_in, shift_register[63:1]};
     end
@@ -86,9 +88,9 @@
   // held configuration
   always_ff @(posedge ring_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
-      cfg_hold <= {FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
+      cfg_hold <= {EXCESS_LIMIT_DEFAULT, FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
     end else if (update_action) begin
-      cfg_hold <= shift_register[13:0];
+      cfg_hold <= shift_register[15:0];
     end
   end
 
@@ -192,9 +194,11 @@
     if (!core_rst_n) begin
       cfg_list_size_m1 <= LIST_SIZE_DEFAULT;
       frame_length_m1  <= FRAME_LENGTH_DEFAULT;
+      cfg_excess_limit <= EXCESS_LIMIT_DEFAULT;
     end else if (cfg_load) begin
       cfg_list_size_m1 <= cfg_hold[4:0];
       frame_length_m1  <= cfg_hold[13:5];
+      cfg_excess_limit <= cfg_hold[15:14];
     end
   end
 
diff -ruN a/rtl/lvd_sym_in.sv b/rtl/lvd_sym_in.sv
--- a/rtl/lvd_sym_in.sv	2026-12-23 15:49:59.298783659 +0000
+++ b/rtl/lvd_sym_in.sv	2026-12-23 15:51:09.228690719 +0000
@@ -9,6 +9,7 @@
 
   input  logic [4:0]      cfg_list_size_m1,
   input  logic [8:0]      cfg_frame_len_m1,
+  input  logic [1:0]      cfg_excess_limit,
   input  logic            cfg_ready,
 
   output logic            sym_write,
@@ -20,7 +21,8 @@
   input  logic            release_index,
   output logic [1:0]      bank_full,
   output logic [1:0][8:0] bank_len_m1,
-  output logic [1:0][4:0] bank_list_m1
+  output logic [1:0][4:0] bank_list_m1,
+  output logic [1:0][1:0] bank_excess_limit
 );
 
   logic       load_bank;
@@ -84,8 +86,9 @@
 
   always_ff @(posedge clk) begin
     if (frame_start) begin
-      bank_len_m1[load_bank]  <= cfg_frame_len_m1;
-      bank_list_m1[load_bank] <= cfg_list_size_m1;
+      bank_len_m1[load_bank]       <= cfg_frame_len_m1;
+      bank_list_m1[load_bank]      <= cfg_list_size_m1;
+      bank_excess_limit[load_bank] <= cfg_excess_limit;
     end
   end
 
