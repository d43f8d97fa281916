diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=list8",
+      "+test=list8 +then=excess_reset_config",
       "+test=stalls +seed=1",
       "+test=stalls +seed=2 +then=excess_limits",
       "+test=lengths +then=excess_meet",
@@ -66,7 +66,7 @@
       "+test=ring +then=excess_ones",
       "+test=core_reset +then=excess_core_reset",
       "+test=ring_reset +then=excess_ring_reset",
-      "+test=shortframes +seed=3",
+      "+test=shortframes +seed=3 +then=excess_reset_snapshot",
       "+test=ring_late +then=excess_defaults"
     ]
   },
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -307,6 +307,17 @@
     ]
 
 
+# One frame under the ring's setting and under the core's defaults, which differ in the limit code
+# alone. After a ring reset during the core's configuration take either may be in force, and the
+# first beat shows which.
+def crossing_case(rng):
+    frame = event_frame(rng, 512, 8, [-64], [1])
+    return [
+        coded_frame(frame, 0, 8, "pass", 1, 2),
+        coded_frame(frame, 2, 8, "excess limit", 0, 1),
+    ]
+
+
 def config_case(rng):
     return [
         event_frame(rng, 100, 3, [-4], [1]),
@@ -349,6 +360,7 @@
 
 EXCESS_CASES = [
     ("excess", 1010, excess_case),
+    ("crossing", 1011, crossing_case),
 ]
 
 
diff -ruN a/rtl/lvd_ring.sv b/rtl/lvd_ring.sv
--- a/rtl/lvd_ring.sv
+++ b/rtl/lvd_ring.sv
@@ -41,6 +41,9 @@
   logic        request_sync;
   logic        snapshot_acknowledge;
   logic        snapshot_load;
+  logic [47:0] snapshot_take;
+  logic [2:0]  snapshot_pending;
+  logic        snapshot_commit;
   logic [47:0] snapshot_copy;
 
   logic        update_sync;
@@ -51,6 +54,9 @@
   logic        ring_settling;
   logic [2:0]  startup_count;
   logic        cfg_load;
+  logic [15:0] cfg_take;
+  logic [2:0]  cfg_pending;
+  logic        cfg_commit;
   logic [8:0]  frame_length_m1;
   logic [15:0] frames;
   logic [15:0] passed_frames;
@@ -141,14 +147,31 @@
     end
   end
 
-  // snapshot copy
+  // snapshot take and copy
+  // A core reset clears the held snapshot while the ring may be taking it, and the ring sees the
+  // reset only through its synchronizer. A take is therefore copied three edges later, and only
+  // if the core status stayed active from the take's edge on.
+  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
+    if (!ring_reset_n) begin
+      snapshot_take    <= '0;
+      snapshot_pending <= 3'd0;
+    end else begin
+      if (snapshot_load) begin
+        snapshot_take <= snapshot_hold;
+      end
+      snapshot_pending <= {snapshot_pending[1:0] & {2{core_active}}, snapshot_load && core_active};
+    end
+  end
+
+  assign snapshot_commit = snapshot_pending[2] && core_active;
+
   always_ff @(posedge ring_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
       snapshot_copy <= '0;
     end else if (!core_active) begin
       snapshot_copy <= '0;
-    end else if (snapshot_load) begin
-      snapshot_copy <= snapshot_hold;
+    end else if (snapshot_commit) begin
+      snapshot_copy <= snapshot_take;
     end
   end
 
@@ -190,22 +213,41 @@
     end
   end
 
+  // configuration take and commit
+  // A ring reset clears the held configuration while the core may be taking it, and the core
+  // sees the reset only through its synchronizer. A take is therefore committed three cycles
+  // later, and only if the ring status stayed active from the cycle before the take on.
+  // Otherwise the core keeps the configuration that it has.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      cfg_take    <= {EXCESS_LIMIT_DEFAULT, FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
+      cfg_pending <= 3'd0;
+    end else begin
+      if (cfg_load) begin
+        cfg_take <= cfg_hold;
+      end
+      cfg_pending <= {cfg_pending[1:0] & {2{ring_active}}, cfg_load};
+    end
+  end
+
+  assign cfg_commit = cfg_pending[2] && ring_active;
+
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       cfg_list_size_m1 <= LIST_SIZE_DEFAULT;
       frame_length_m1  <= FRAME_LENGTH_DEFAULT;
       cfg_excess_limit <= EXCESS_LIMIT_DEFAULT;
-    end else if (cfg_load) begin
-      cfg_list_size_m1 <= cfg_hold[4:0];
-      frame_length_m1  <= cfg_hold[13:5];
-      cfg_excess_limit <= cfg_hold[15:14];
+    end else if (cfg_commit) begin
+      cfg_list_size_m1 <= cfg_take[4:0];
+      frame_length_m1  <= cfg_take[13:5];
+      cfg_excess_limit <= cfg_take[15:14];
     end
   end
 
   assign cfg_frame_len_m1 = (frame_length_m1 < FRAME_LENGTH_MIN) ? FRAME_LENGTH_MIN : frame_length_m1;
 
   // configuration ready
-  // A ring that is in reset from four cycles after the core reset on, before a load, will not
+  // A ring that is in reset from four cycles after the core reset on, before a commit, will not
   // send a configuration and holds the defaults, which the core already has.
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -215,7 +257,7 @@
       if (startup_count != 3'd4) begin
         startup_count <= startup_count + 3'd1;
       end
-      if (cfg_load || (startup_count >= 3'd3 && !ring_active)) begin
+      if (cfg_commit || (startup_count >= 3'd3 && !ring_active)) begin
         cfg_ready <= 1'b1;
       end
     end
@@ -249,7 +291,8 @@
   );
 
   // snapshot send
-  // the held snapshot changes only while the ring has acknowledged it
+  // The held snapshot changes only while the ring has acknowledged it. While the ring is in
+  // reset it follows the counters, so the ring's first take after the reset is current.
   assign snapshot_send = snapshot_request == acknowledge_sync;
 
   always_ff @(posedge clk or negedge core_rst_n) begin
@@ -263,7 +306,7 @@
   // request and acknowledge are equal during a core reset, so the gate is open and the reset reaches the snapshot
   lvd_clock_gate u_send_gate (
     .clk         (clk),
-    .enable      (snapshot_send),
+    .enable      (snapshot_send || !ring_active),
     .test_enable (scan_en),
     .gated_clk   (send_clk)
   );
@@ -276,4 +319,21 @@
     end
   end
 
+  // crossing checks
+  // A take is put to use only if the other domain's reset was inactive at the take's edge and at
+  // the two edges before it, because that reset clears the held register at any instant.
+  always @(posedge clk) begin
+    if (core_rst_n) begin
+      assert (!(cfg_commit && !($past(ring_reset_n, 3) && $past(ring_reset_n, 4) && $past(ring_reset_n, 5))))
+        else $error("lvd_ring: configuration committed from a take during a ring reset");
+    end
+  end
+
+  always @(posedge ring_clk) begin
+    if (ring_reset_n) begin
+      assert (!(snapshot_commit && core_active && !($past(core_rst_n, 3) && $past(core_rst_n, 4) && $past(core_rst_n, 5))))
+        else $error("lvd_ring: snapshot copied from a take during a core reset");
+    end
+  end
+
 endmodule
diff -ruN a/tb/lvd_tb.sv b/tb/lvd_tb.sv
--- a/tb/lvd_tb.sv
+++ b/tb/lvd_tb.sv
@@ -9,8 +9,12 @@
   localparam int MAX_CASE_FRAMES = 256;
   localparam real RING_PERIOD = 50.0;
   localparam real RING_PHASE = 13.3;
-  localparam int COUNTER_DELAY = 8;
-  localparam int READY_LIMIT = 20;
+
+  // latencies of the ring's crossings, each with one edge of margin
+  localparam int COUNTER_DELAY = 11;
+  localparam int READY_LIMIT = 7;
+  localparam int UPDATE_DELAY = 7;
+
   localparam logic [15:0] DEFAULT_SETTING = {2'd0, 9'd511, 5'd7};
   localparam logic [63:0] DEFAULT_RING = {48'd0, DEFAULT_SETTING};
   localparam longint IDLE_LIMIT = 100000;
@@ -275,6 +279,7 @@
   item_t play_queue [$];
   int item_serial = 0;
   int serial_frame [MAX_ITEMS];
+  int serial_alternate [MAX_ITEMS];
 
   function automatic item_t frame_item(input int frame, input int steps);
     item_t item;
@@ -284,6 +289,7 @@
     item.steps = steps;
     item.setting = frame_code(frame);
     serial_frame[item_serial] = frame;
+    serial_alternate[item_serial] = -1;
     item_serial++;
     return item;
   endfunction
@@ -315,6 +321,15 @@
     return item.serial;
   endfunction
 
+  // a frame that may decode under either of two settings, as its first beat shows
+  function automatic int queue_either(input int frame, input int alternate);
+    item_t item;
+    item = frame_item(frame, frame_length[frame]);
+    serial_alternate[item.serial] = alternate;
+    play_queue.push_back(item);
+    return item.serial;
+  endfunction
+
   function automatic void queue_case(input int first, input int count);
     for (int frame = first; frame < first + count; frame++) void'(queue_frame(frame));
   endfunction
@@ -442,7 +457,7 @@
       ring_write(item.setting);
       clk_settle();
     end
-    while ($realtime < update_time + 5.0 * clk_period + clk_drive() - 0.001) begin
+    while ($realtime < update_time + UPDATE_DELAY * clk_period + clk_drive() - 0.001) begin
       drive_idle();
       clk_settle();
     end
@@ -466,6 +481,8 @@
       loaded_serial = item.serial;
       frames_loaded++;
       loaded_candidates += frame_candidates[item.frame];
+      if (serial_alternate[item.serial] >= 0 && frame_candidates[serial_alternate[item.serial]] > frame_candidates[item.frame])
+        loaded_candidates += frame_candidates[serial_alternate[item.serial]] - frame_candidates[item.frame];
       load_time.push_back($realtime - clk_drive());
       load_candidates.push_back(loaded_candidates);
     end
@@ -528,6 +545,12 @@
     frame = serial_frame[serial];
     want = vectors[frame_beat_base[frame] + beat][15:0];
     got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
+    if (beat == 0 && got !== want && serial_alternate[serial] >= 0 &&
+        got === vectors[frame_beat_base[serial_alternate[serial]]][15:0]) begin
+      frame = serial_alternate[serial];
+      serial_frame[serial] = frame;
+      want = got;
+    end
     if (got !== want)
       fail($sformatf("%s (item %0d) beat %0d: expected tdata %02h tuser %02h tlast %0d, got tdata %02h tuser %02h tlast %0d",
                      frame_name(frame), serial, beat, want[7:0], want[15:9], want[8], got[7:0], got[15:9], got[8]));
@@ -986,8 +1009,8 @@
         // ring_read captures on the second ring_clk edge after it starts
         while ($realtime - RING_DRIVE + 2.0 * RING_PERIOD < last_tlast_time + COUNTER_DELAY * RING_PERIOD) ring_settle();
         ring_read(word, capture_time);
-        check_ring_word(word, capture_time, 1'b0, $sformatf("capture 8 ring cycles after frame %0d", frames));
-        if (word[31:16] < 16'(frames)) fail($sformatf("frames reads %0d 8 ring cycles after frame %0d", word[31:16], frames));
+        check_ring_word(word, capture_time, 1'b0, $sformatf("capture %0d ring cycles after frame %0d", COUNTER_DELAY, frames));
+        if (word[31:16] < 16'(frames)) fail($sformatf("frames reads %0d %0d ring cycles after frame %0d", word[31:16], COUNTER_DELAY, frames));
       end
     end
     finish_run("");
@@ -1201,10 +1224,11 @@
       fail($sformatf("bench: %s: first step taken at %t, expected from %t to before %t", label, first_step_time, earliest, latest));
   endtask
 
-  // the first clk edge 6 cycles or more after the update that the source wrote for the frame
+  // the first clk edge UPDATE_DELAY + 1 cycles or more after the update that the source wrote for the frame
   task automatic expect_step_after_update(input int serial, input string label);
     while (!(source_serial == serial && source_step >= 1)) clk_settle();
-    if (first_step_time < update_time + 6.0 * clk_period - 0.001 || first_step_time >= update_time + 7.0 * clk_period - 0.001)
+    if (first_step_time < update_time + (UPDATE_DELAY + 1) * clk_period - 0.001 ||
+        first_step_time >= update_time + (UPDATE_DELAY + 2) * clk_period - 0.001)
       fail($sformatf("bench: %s: first step taken at %t, %0.3f ns after the update", label, first_step_time, first_step_time - update_time));
   endtask
 
@@ -1252,7 +1276,7 @@
     ring_release();
     expect_first_step(serial, update_edge - clk_period, update_edge, "step before the update");
 
-    // first step 6 clk cycles after the update: the new code, with the other bank on the old
+    // first step UPDATE_DELAY + 1 clk cycles after the update: the new code, with the other bank on the old
     serial = queue_frame(frame_new);
     wait_drained();
     serial = queue_frame(frame_old);
@@ -1420,6 +1444,108 @@
     finish_run("");
   endtask
 
+  // a counter change, then a ring reset within a snapshot round, then one capture
+  // The reset starts 0 to 20 clk cycles after the frame's last beat, and a lead of 0 to 21 cycles
+  // before the frame moves the beat across the snapshot round. The capture comes on edge 6 to 9
+  // after the release and must read the counters after the change or, before the first snapshot,
+  // zero.
+  task automatic run_excess_reset_snapshot();
+    int first;
+    int count;
+    int frame;
+    int read_zero [4];
+    int read_current [4];
+    logic [63:0] word;
+    logic [47:0] current;
+    logic seen;
+    power_up(1'b0);
+    load_case("config", first, count);
+    frame = first + 7;
+    ring_write(frame_code(frame));
+    read_zero = '{0, 0, 0, 0};
+    read_current = '{0, 0, 0, 0};
+    for (int trial = 0; trial < 168; trial++) begin
+      int offset;
+      int capture_edge;
+      offset = trial % 21;
+      capture_edge = 6 + trial % 4;
+
+      // frame, then the reset
+      ring_acquire();
+      repeat (3 * (trial / 21)) clk_settle();
+      void'(queue_frame(frame));
+      wait_emitted(frames_emitted + 1);
+      repeat (offset) clk_settle();
+      ring_rst_n = 1'b0;
+      ring_setting = DEFAULT_SETTING;
+      repeat (5) ring_settle();
+      ring_rst_n = 1'b1;
+
+      // capture and read out
+      repeat (capture_edge - 1) ring_settle();
+      ring_step(1'b0, 1'b1, 1'b0, 1'b0, seen);
+      ring_transfer(refill_word(), word);
+      ring_release();
+      current = {16'(count_candidates), 16'(count_passed), 16'(count_frames)};
+      if (word[15:0] != ring_setting) fail($sformatf("trial %0d: ring reads setting %04h after a ring reset", trial, word[15:0]));
+      if (word[63:16] == 0) read_zero[capture_edge - 6]++;
+      else if (word[63:16] == current) read_current[capture_edge - 6]++;
+      else fail($sformatf("trial %0d, reset %0d clk cycles after the beat, capture on edge %0d: frames %0d passed_frames %0d candidates %0d, expected zero or %0d, %0d and %0d",
+                          trial, offset, capture_edge, word[31:16], word[47:32], word[63:48], current[15:0], current[31:16], current[47:32]));
+    end
+    for (int i = 0; i < 4; i++)
+      note($sformatf("captures on edge %0d after the ring reset: %0d read zero, %0d the current counters", i + 6, read_zero[i], read_current[i]));
+    finish_run("");
+  endtask
+
+  // a ring reset across the core's configuration take after a core reset
+  // The ring reset starts 130 to 210 ns after rst_n rises, in steps of 1 ns, and the take comes
+  // 166 to 175 ns after it. The core may then hold the ring's setting from before the reset or its
+  // defaults, which differ in the limit code, and the frame decodes under either.
+  task automatic run_excess_reset_config();
+    int first;
+    int count;
+    int frame_default;
+    int frame_ring;
+    int serial;
+    int ring_kept;
+    item_t none [$];
+    power_up(1'b0);
+    load_case("crossing", first, count);
+    frame_default = first;
+    frame_ring = first + 1;
+    if (frame_code(frame_default) != DEFAULT_SETTING || frame_code(frame_ring) == DEFAULT_SETTING)
+      fatal("bench: the crossing case's frames are not of the default and another setting");
+    ring_kept = 0;
+
+    // every point decodes a frame of 512 steps
+    cycle_limit = cycle + 81 * 5000;
+    for (int start = 130; start <= 210; start++) begin
+      ring_write(frame_code(frame_ring));
+      wait_ring_cycles(10);
+
+      // core reset, then the ring reset
+      ring_acquire();
+      core_reset_assert(none);
+      #(300.0);
+      core_reset_release();
+      #(1.0 * start);
+      ring_rst_n = 1'b0;
+      ring_setting = DEFAULT_SETTING;
+      #(370.0);
+      ring_rst_n = 1'b1;
+      ring_release();
+
+      // either setting
+      core_setting = frame_code(frame_default);
+      serial = queue_either(frame_default, frame_ring);
+      wait_drained();
+      if (serial_frame[serial] == frame_ring) ring_kept++;
+    end
+    note($sformatf("ring resets across the configuration take: the ring's setting kept %0d times, the defaults %0d times", ring_kept, 81 - ring_kept));
+    finish_run("");
+  endtask
+
   // run
   task automatic run_test(input string name);
     string names [$];
@@ -1466,6 +1592,8 @@
       "excess_ring_reset": run_excess_ring_reset();
       "excess_core_reset": run_excess_core_reset();
       "excess_defaults": run_excess_defaults();
+      "excess_reset_snapshot": run_excess_reset_snapshot();
+      "excess_reset_config": run_excess_reset_config();
       default: fatal($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ruN a/tests/cases/crossing.hex b/tests/cases/crossing.hex
--- a/tests/cases/crossing.hex
+++ b/tests/cases/crossing.hex
@@ -0,0 +1,1156 @@
+// generated by model/gen_cases.py, case crossing
+00000002
+02000701
+00000007
+00000000
+00000000
+00000007
+00000000
+00000000
+00000038
+00000000
+00000038
+00000000
+00000000
+0000003f
+00000007
+00000038
+00000000
+00000007
+00000038
+00000000
+0000003f
+0000003f
+00000007
+00000000
+00000007
+00000038
+00000000
+0000003f
+00000000
+0000003f
+00000007
+00000000
+00000038
+00000038
+0000003f
+00000038
+00000000
+0000003f
+0000003f
+0000003f
+00000000
+00000000
+00000000
+00000000
+00000000
+00000007
+00000038
+00000007
+00000007
+00000007
+0000003f
+00000038
+00000038
+00000007
+00000007
+00000007
+00000038
+00000007
+00000007
+00000038
+0000003f
+00000007
+00000000
+00000000
+00000038
+0000003f
+00000000
+00000038
+0000003f
+00000038
+00000038
+00000007
+00000007
+00000038
+00000000
+00000000
+00000000
+00000007
+00000000
+00000038
+00000007
+00000000
+0000003f
+0000003f
+00000000
+00000007
+0000003f
+00000000
+00000007
+00000038
+00000000
+00000038
+00000007
+00000007
+0000003f
+00000007
+00000000
+0000003f
+00000007
+00000038
+0000003f
+00000038
+0000003f
+00000000
+00000038
+0000003f
+00000038
+00000007
+00000000
+00000007
+00000000
+0000003f
+00000007
+00000000
+00000038
+00000000
+00000007
+00000007
+00000007
+00000007
+0000003f
+00000007
+0000003f
+00000007
+00000000
+00000000
+00000007
+00000007
+00000038
+00000038
+00000000
+0000003f
+00000007
+00000000
+00000007
+00000007
+00000007
+0000003f
+00000007
+00000007
+00000000
+00000038
+00000007
+00000038
+00000000
+00000000
+00000000
+00000007
+0000003f
+0000003f
+00000007
+00000038
+0000003f
+00000000
+00000038
+00000038
+00000000
+00000007
+00000000
+00000000
+00000007
+0000003f
+00000000
+00000007
+00000038
+0000003f
+00000000
+0000003f
+00000038
+00000007
+00000000
+00000007
+00000007
+0000003f
+00000000
+00000007
+00000000
+00000000
+0000003f
+0000003f
+00000038
+00000038
+00000007
+00000000
+0000003f
+00000038
+00000007
+0000003f
+00000038
+00000000
+00000000
+00000000
+00000038
+0000003f
+0000003f
+00000038
+00000000
+0000003f
+00000007
+00000000
+00000000
+00000038
+00000007
+00000038
+00000038
+0000003f
+00000000
+0000003f
+00000007
+0000003f
+00000038
+00000038
+0000003f
+00000038
+00000007
+0000003f
+00000038
+00000007
+00000000
+00000038
+00000007
+00000000
+00000007
+00000007
+00000000
+00000007
+00000007
+00000038
+00000000
+0000003f
+00000000
+00000038
+00000038
+00000000
+0000003f
+00000007
+00000007
+00000007
+0000003f
+00000007
+00000007
+0000003f
+0000003f
+00000038
+00000038
+00000007
+00000038
+00000007
+00000038
+00000038
+00000000
+00000000
+00000000
+00000000
+0000003f
+00000007
+00000038
+00000038
+00000000
+00000000
+00000007
+00000000
+00000007
+00000007
+00000000
+00000000
+00000038
+00000038
+00000038
+00000007
+00000007
+00000038
+00000038
+00000038
+00000000
+00000007
+00000007
+00000038
+00000038
+00000007
+0000003f
+0000003f
+0000003f
+00000007
+00000038
+00000007
+0000003f
+00000038
+00000000
+00000007
+00000000
+0000003f
+00000007
+0000003f
+0000003f
+0000003f
+00000007
+0000003f
+00000038
+0000003f
+0000003f
+0000003f
+0000003f
+0000003f
+0000003f
+00000038
+00000007
+00000007
+00000000
+00000000
+0000003f
+00000000
+00000007
+0000003f
+00000038
+0000003f
+00000007
+00000038
+00000007
+00000007
+00000007
+0000003f
+00000038
+00000038
+00000007
+00000038
+0000003f
+0000003f
+00000000
+00000038
+00000007
+0000003f
+00000038
+00000007
+00000000
+00000038
+00000007
+0000003f
+0000003f
+0000003f
+00000000
+00000007
+00000038
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000007
+00000006
+00000000
+00000007
+0000003f
+0000003f
+00000007
+0000003f
+00000000
+0000003f
+00000006
+00000000
+00000000
+00000000
+00000001
+0000003f
+00000038
+00000000
+00000000
+00000000
+0000003f
+00000000
+00000000
+00000007
+00000007
+00000038
+00000000
+00000038
+0000003f
+00000038
+00000000
+00000007
+0000003f
+00000007
+00000000
+00000038
+00000000
+0000003f
+0000003f
+00000038
+0000003f
+00000000
+00000038
+00000007
+0000003f
+0000003f
+00000007
+00000038
+00000038
+0000003f
+00000007
+00000038
+00000000
+00000000
+00000000
+0000003f
+00000038
+00000007
+0000003f
+0000003f
+0000003f
+00000000
+00000007
+00000038
+00000000
+0000003f
+00000038
+00000007
+00000007
+0000003f
+00000038
+00000007
+0000003f
+0000003f
+00000007
+00000038
+00000038
+0000003f
+00000007
+00000007
+00000038
+00000007
+00000038
+00000038
+0000003f
+00000038
+00000038
+00000000
+0000003f
+00000007
+00000038
+0000003f
+00000038
+0000003f
+00000000
+00000038
+0000003f
+00000038
+00000038
+00000038
+00000000
+00000038
+00000007
+00000007
+00000000
+0000003f
+00000038
+00000000
+0000003f
+0000003f
+00000038
+00000000
+00000007
+00000007
+00000007
+00000038
+00000007
+00000000
+00000038
+00000038
+00000000
+00000007
+00000007
+0000003f
+00000038
+0000003f
+0000003f
+00000038
+00000000
+0000003f
+00000007
+0000003f
+00000038
+0000003f
+00000000
+00000038
+00000000
+00000000
+00000000
+00000007
+00000007
+00000007
+00000038
+0000003f
+00000007
+0000003f
+00000038
+0000003f
+00000038
+00000000
+00000000
+0000003f
+0000003f
+0000003f
+00000038
+00000000
+00000038
+00000000
+00000038
+00000038
+00000000
+00000007
+00000038
+00000038
+00000038
+0000003e
+000086d7
+0000069d
+0000063a
+0000064d
+000006a5
+00000698
+00000688
+000006d6
+00000623
+000006ed
+00000609
+0000068e
+000006b1
+0000064e
+00000663
+00000654
+000006ec
+0000068f
+0000069f
+000006a1
+0000062b
+0000068f
+0000067b
+0000060b
+000006d1
+00000628
+000006c5
+00000673
+00000647
+00000665
+00000654
+000006ba
+00000606
+00000667
+00000670
+00000614
+000006f5
+000006a6
+0000061b
+00000631
+0000060c
+00000656
+000006a5
+00000698
+000006c2
+000006f0
+00000682
+00000683
+0000068b
+000006a9
+0000065a
+00000698
+000006ba
+000006a8
+000006eb
+00000613
+00000607
+00000632
+00000605
+000006eb
+00000608
+000007c0
+00000002
+02000704
+00000007
+00000000
+00000000
+00000007
+00000000
+00000000
+00000038
+00000000
+00000038
+00000000
+00000000
+0000003f
+00000007
+00000038
+00000000
+00000007
+00000038
+00000000
+0000003f
+0000003f
+00000007
+00000000
+00000007
+00000038
+00000000
+0000003f
+00000000
+0000003f
+00000007
+00000000
+00000038
+00000038
+0000003f
+00000038
+00000000
+0000003f
+0000003f
+0000003f
+00000000
+00000000
+00000000
+00000000
+00000000
+00000007
+00000038
+00000007
+00000007
+00000007
+0000003f
+00000038
+00000038
+00000007
+00000007
+00000007
+00000038
+00000007
+00000007
+00000038
+0000003f
+00000007
+00000000
+00000000
+00000038
+0000003f
+00000000
+00000038
+0000003f
+00000038
+00000038
+00000007
+00000007
+00000038
+00000000
+00000000
+00000000
+00000007
+00000000
+00000038
+00000007
+00000000
+0000003f
+0000003f
+00000000
+00000007
+0000003f
+00000000
+00000007
+00000038
+00000000
+00000038
+00000007
+00000007
+0000003f
+00000007
+00000000
+0000003f
+00000007
+00000038
+0000003f
+00000038
+0000003f
+00000000
+00000038
+0000003f
+00000038
+00000007
+00000000
+00000007
+00000000
+0000003f
+00000007
+00000000
+00000038
+00000000
+00000007
+00000007
+00000007
+00000007
+0000003f
+00000007
+0000003f
+00000007
+00000000
+00000000
+00000007
+00000007
+00000038
+00000038
+00000000
+0000003f
+00000007
+00000000
+00000007
+00000007
+00000007
+0000003f
+00000007
+00000007
+00000000
+00000038
+00000007
+00000038
+00000000
+00000000
+00000000
+00000007
+0000003f
+0000003f
+00000007
+00000038
+0000003f
+00000000
+00000038
+00000038
+00000000
+00000007
+00000000
+00000000
+00000007
+0000003f
+00000000
+00000007
+00000038
+0000003f
+00000000
+0000003f
+00000038
+00000007
+00000000
+00000007
+00000007
+0000003f
+00000000
+00000007
+00000000
+00000000
+0000003f
+0000003f
+00000038
+00000038
+00000007
+00000000
+0000003f
+00000038
+00000007
+0000003f
+00000038
+00000000
+00000000
+00000000
+00000038
+0000003f
+0000003f
+00000038
+00000000
+0000003f
+00000007
+00000000
+00000000
+00000038
+00000007
+00000038
+00000038
+0000003f
+00000000
+0000003f
+00000007
+0000003f
+00000038
+00000038
+0000003f
+00000038
+00000007
+0000003f
+00000038
+00000007
+00000000
+00000038
+00000007
+00000000
+00000007
+00000007
+00000000
+00000007
+00000007
+00000038
+00000000
+0000003f
+00000000
+00000038
+00000038
+00000000
+0000003f
+00000007
+00000007
+00000007
+0000003f
+00000007
+00000007
+0000003f
+0000003f
+00000038
+00000038
+00000007
+00000038
+00000007
+00000038
+00000038
+00000000
+00000000
+00000000
+00000000
+0000003f
+00000007
+00000038
+00000038
+00000000
+00000000
+00000007
+00000000
+00000007
+00000007
+00000000
+00000000
+00000038
+00000038
+00000038
+00000007
+00000007
+00000038
+00000038
+00000038
+00000000
+00000007
+00000007
+00000038
+00000038
+00000007
+0000003f
+0000003f
+0000003f
+00000007
+00000038
+00000007
+0000003f
+00000038
+00000000
+00000007
+00000000
+0000003f
+00000007
+0000003f
+0000003f
+0000003f
+00000007
+0000003f
+00000038
+0000003f
+0000003f
+0000003f
+0000003f
+0000003f
+0000003f
+00000038
+00000007
+00000007
+00000000
+00000000
+0000003f
+00000000
+00000007
+0000003f
+00000038
+0000003f
+00000007
+00000038
+00000007
+00000007
+00000007
+0000003f
+00000038
+00000038
+00000007
+00000038
+0000003f
+0000003f
+00000000
+00000038
+00000007
+0000003f
+00000038
+00000007
+00000000
+00000038
+00000007
+0000003f
+0000003f
+0000003f
+00000000
+00000007
+00000038
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000007
+00000006
+00000000
+00000007
+0000003f
+0000003f
+00000007
+0000003f
+00000000
+0000003f
+00000006
+00000000
+00000000
+00000000
+00000001
+0000003f
+00000038
+00000000
+00000000
+00000000
+0000003f
+00000000
+00000000
+00000007
+00000007
+00000038
+00000000
+00000038
+0000003f
+00000038
+00000000
+00000007
+0000003f
+00000007
+00000000
+00000038
+00000000
+0000003f
+0000003f
+00000038
+0000003f
+00000000
+00000038
+00000007
+0000003f
+0000003f
+00000007
+00000038
+00000038
+0000003f
+00000007
+00000038
+00000000
+00000000
+00000000
+0000003f
+00000038
+00000007
+0000003f
+0000003f
+0000003f
+00000000
+00000007
+00000038
+00000000
+0000003f
+00000038
+00000007
+00000007
+0000003f
+00000038
+00000007
+0000003f
+0000003f
+00000007
+00000038
+00000038
+0000003f
+00000007
+00000007
+00000038
+00000007
+00000038
+00000038
+0000003f
+00000038
+00000038
+00000000
+0000003f
+00000007
+00000038
+0000003f
+00000038
+0000003f
+00000000
+00000038
+0000003f
+00000038
+00000038
+00000038
+00000000
+00000038
+00000007
+00000007
+00000000
+0000003f
+00000038
+00000000
+0000003f
+0000003f
+00000038
+00000000
+00000007
+00000007
+00000007
+00000038
+00000007
+00000000
+00000038
+00000038
+00000000
+00000007
+00000007
+0000003f
+00000038
+0000003f
+0000003f
+00000038
+00000000
+0000003f
+00000007
+0000003f
+00000038
+0000003f
+00000000
+00000038
+00000000
+00000000
+00000000
+00000007
+00000007
+00000007
+00000038
+0000003f
+00000007
+0000003f
+00000038
+0000003f
+00000038
+00000000
+00000000
+0000003f
+0000003f
+0000003f
+00000038
+00000000
+00000038
+00000000
+00000038
+00000038
+00000000
+00000007
+00000038
+00000038
+00000038
+0000003e
+000080d7
+0000009d
+0000003a
+0000004d
+000000a5
+00000098
+00000088
+000000d6
+00000023
+000000ed
+00000009
+0000008e
+000000b1
+0000004e
+00000063
+00000054
+000000ec
+0000008f
+0000009f
+000000a1
+0000002b
+0000008f
+0000007b
+0000000b
+000000d1
+00000028
+000000c5
+00000073
+00000047
+00000065
+00000054
+000000ba
+00000006
+00000067
+00000070
+00000014
+000000f5
+000000a6
+0000001b
+00000031
+0000000c
+00000056
+000000a5
+00000092
+00000052
+000000f0
+00000082
+00000083
+0000008b
+000000a9
+0000005a
+00000098
+000000ba
+000000a8
+000000eb
+00000013
+00000007
+00000032
+00000005
+000000eb
+00000008
+000001c0
+00000001
diff -ruN a/tests/cases/crossing.txt b/tests/cases/crossing.txt
--- a/tests/cases/crossing.txt
+++ b/tests/cases/crossing.txt
@@ -0,0 +1,21 @@
+# generated by model/gen_cases.py, case crossing
+2 frames
+
+frame 0: L 512, N 8, D 490, beats 62
+  built from codeword with events 10101001 at step 349 delta -64
+  emitted rank 1, pass flag pass, candidates checked 2
+  excess limit code 0 (no limit), list end: pass, next stack score 66
+  ties: 507 stack inserts met an equal score, 0 candidates repeat the excess of the one before, 13254 forward decisions had equal sums
+  828 entries lost from a full stack
+  rank  start step  start state  excess  parent  crc
+     0         512            0       0       -  fail
+     1         361           40      64       0  pass
+
+frame 1: L 512, N 8, D 490, beats 62
+  built from codeword with events 10101001 at step 349 delta -64
+  emitted rank 0, pass flag fail, candidates checked 1
+  excess limit code 2 (limit 64), list end: excess limit, next stack score 64
+  ties: 502 stack inserts met an equal score, 0 candidates repeat the excess of the one before, 13254 forward decisions had equal sums
+  474 entries lost from a full stack
+  rank  start step  start state  excess  parent  crc
+     0         512            0       0       -  fail
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -26,7 +26,7 @@
 
 CASES_DIRECTORY = ROOT / "tests" / "cases"
 CASE_NAMES = ["workload", "list8", "first_fail", "lengths", "ties", "list32", "config", "shortframes", "late_pass",
-              "excess"]
+              "excess", "crossing"]
 G1 = int("171", 8)
 G2 = int("133", 8)
 
