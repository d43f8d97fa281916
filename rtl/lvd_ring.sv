module lvd_ring (
  input  logic       clk,
  // each reset also crosses as data, as the status that the other domain synchronizes
  /* verilator lint_off SYNCASYNCNET */
  input  logic       core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic [4:0] cfg_list_size_m1,
  output logic [8:0] cfg_frame_len_m1,
  output logic       cfg_ready,
  input  logic       count_frame,
  input  logic       count_pass,
  input  logic       count_candidate,

  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       ring_in,
  output logic       ring_out,
  input  logic       ring_shift,
  input  logic       ring_capture,
  input  logic       ring_update
);

  localparam logic [4:0] LIST_SIZE_DEFAULT    = 5'd7;
  localparam logic [8:0] FRAME_LENGTH_DEFAULT = 9'd511;
  localparam logic [8:0] FRAME_LENGTH_MIN     = 9'd23;

  /* verilator lint_off SYNCASYNCNET */
  logic        ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        update_action;
  logic [63:0] shift_register;
  logic [13:0] cfg_hold;
  logic        core_active;
  logic        core_active_last;
  logic        core_restarted;
  logic        update_toggle;
  logic        request_sync;
  logic        snapshot_acknowledge;
  logic        snapshot_load;
  logic [47:0] snapshot_copy;

  logic        update_sync;
  logic        update_delayed;
  logic        update_reference;
  logic        ring_active;
  logic [1:0]  settle_count;
  logic        ring_settling;
  logic [2:0]  startup_count;
  logic        cfg_load;
  logic [8:0]  frame_length_m1;
  logic [15:0] frames;
  logic [15:0] passed_frames;
  logic [15:0] candidates;
  logic        acknowledge_sync;
  logic        snapshot_request;
  logic        snapshot_send;
  logic        send_clk;
  logic [47:0] snapshot_hold;

  // ring reset
  lvd_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (ring_reset_n)
  );

  // ring controls, capture first, then shift, then update
  assign update_action = ring_update && !ring_capture && !ring_shift;

  // shift register
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      shift_register <= {48'd0, 2'b00, FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
    end else if (ring_capture) begin
      shift_register <= {snapshot_copy, 2'b00, cfg_hold};
    end else if (ring_shift) begin
      shift_register <= {ring_in, shift_register[63:1]};
    end
  end

  assign ring_out = shift_register[0];

  // held configuration
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      cfg_hold <= {FRAME_LENGTH_DEFAULT, LIST_SIZE_DEFAULT};
    end else if (update_action) begin
      cfg_hold <= shift_register[13:0];
    end
  end

  // core reset status in the ring
  // Not reset by the ring, so a core reset that ends just after a ring reset is still seen.
  // core_active_last starts at active, so a ring reset alone never looks like the end of a core reset.
  lvd_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_status_sync (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_active)
  );

  assign core_restarted = core_active && !core_active_last;

  // update toggle
  // the end of a core reset inverts it too, so the core takes the held configuration again
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      core_active_last <= 1'b1;
      update_toggle    <= 1'b0;
    end else begin
      core_active_last <= core_active;
      if (update_action || core_restarted) begin
        update_toggle <= !update_toggle;
      end
    end
  end

  // snapshot request in the ring
  lvd_sync u_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .async_in (snapshot_request),
    .sync_out (request_sync)
  );

  assign snapshot_load = request_sync != snapshot_acknowledge;

  // the acknowledge follows the request also while the core is in reset
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= request_sync;
    end
  end

  // snapshot copy
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      snapshot_copy <= '0;
    end else if (!core_active) begin
      snapshot_copy <= '0;
    end else if (snapshot_load) begin
      snapshot_copy <= snapshot_hold;
    end
  end

  // update toggle and ring reset status in the core
  lvd_sync u_update_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (update_toggle),
    .sync_out (update_sync)
  );

  lvd_sync u_ring_status_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (ring_reset_n),
    .sync_out (ring_active)
  );

  // configuration load
  // A ring reset changes the toggle and the ring status at once, and either synchronizer may
  // resolve a cycle before the other. The extra stage on the toggle lets the status arrive
  // first, so the toggle change of a ring reset is never taken as an update.
  assign ring_settling = !ring_active || settle_count != 2'd0;
  assign cfg_load      = !ring_settling && update_delayed != update_reference;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      update_delayed   <= 1'b0;
      update_reference <= 1'b0;
      settle_count     <= 2'd3;
    end else begin
      update_delayed   <= update_sync;
      update_reference <= update_delayed;
      if (!ring_active) begin
        settle_count <= 2'd3;
      end else if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_list_size_m1 <= LIST_SIZE_DEFAULT;
      frame_length_m1  <= FRAME_LENGTH_DEFAULT;
    end else if (cfg_load) begin
      cfg_list_size_m1 <= cfg_hold[4:0];
      frame_length_m1  <= cfg_hold[13:5];
    end
  end

  assign cfg_frame_len_m1 = (frame_length_m1 < FRAME_LENGTH_MIN) ? FRAME_LENGTH_MIN : frame_length_m1;

  // configuration ready
  // A ring that is in reset from four cycles after the core reset on, before a load, will not
  // send a configuration and holds the defaults, which the core already has.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      startup_count <= 3'd0;
      cfg_ready     <= 1'b0;
    end else begin
      if (startup_count != 3'd4) begin
        startup_count <= startup_count + 3'd1;
      end
      if (cfg_load || (startup_count >= 3'd3 && !ring_active)) begin
        cfg_ready <= 1'b1;
      end
    end
  end

  // counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames        <= '0;
      passed_frames <= '0;
      candidates    <= '0;
    end else begin
      if (count_frame) begin
        frames <= frames + 16'd1;
      end
      if (count_frame && count_pass) begin
        passed_frames <= passed_frames + 16'd1;
      end
      if (count_candidate) begin
        candidates <= candidates + 16'd1;
      end
    end
  end

  // snapshot acknowledge in the core
  lvd_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (snapshot_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // snapshot send
  // the held snapshot changes only while the ring has acknowledged it
  assign snapshot_send = snapshot_request == acknowledge_sync;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_send) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // request and acknowledge are equal during a core reset, so the gate is open and the reset reaches the snapshot
  lvd_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (snapshot_send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot_hold <= '0;
    end else begin
      snapshot_hold <= {candidates, passed_frames, frames};
    end
  end

endmodule
