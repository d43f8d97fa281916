module lvd_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      bank_full,
  input  logic [1:0][8:0] bank_len_m1,
  input  logic [1:0][4:0] bank_list_m1,
  output logic            release_bank,
  output logic            release_index,

  output logic            bm_request,
  output logic            bm_request_bank,
  output logic [8:0]      bm_request_addr,
  output logic            bm_request_walk,
  input  logic            bm_valid,
  input  logic            bm_walk,

  output logic            acs_clear,
  output logic            acs_step,
  output logic            acs_force,
  output logic [7:0]      met_command,
  output logic            met_write,
  output logic [8:0]      met_addr,

  output logic            walk_start,
  output logic [8:0]      walk_start_addr,
  output logic [5:0]      walk_start_state,
  output logic [11:0]     walk_start_excess,
  output logic [4:0]      walk_start_rank,
  output logic            walk_abort,
  input  logic            walk_busy,
  input  logic            walk_met_read,
  input  logic [7:0]      walk_met_banks,
  input  logic [8:0]      walk_met_addr,
  input  logic            walk_sym_request,
  input  logic [8:0]      walk_sym_addr,
  input  logic            write_idle,

  output logic            stack_clear,
  output logic            stack_pop,
  input  logic [31:0]     stack_top,
  input  logic            stack_empty,

  output logic            table_write,
  output logic [4:0]      table_rank,
  output logic [4:0]      table_parent,
  output logic [8:0]      table_last,

  output logic            read_start,
  output logic            read_output,
  output logic [4:0]      read_rank,
  output logic [8:0]      read_last,
  input  logic            read_busy,
  input  logic            crc_done,
  input  logic            crc_pass,

  output logic            out_start,
  output logic [4:0]      out_rank,
  output logic            out_pass
);

  logic        frame_bank;
  logic        met_busy;
  logic [8:0]  frame_len_m1;
  logic [4:0]  frame_list_m1;
  logic        issue_on;
  logic [8:0]  issue_addr;
  logic        forward_on;
  logic [8:0]  forward_addr;
  logic        forward_done;
  logic        forward_start;

  logic        search_on;
  logic        walk_out;
  logic [4:0]  walk_rank;
  logic [4:0]  crc_rank;
  logic        list_closed;
  logic        walk_idle;
  logic        last_rank;
  logic        search_start;
  logic        crc_start;
  logic        more_walks;
  logic        next_walk;
  logic        walk_launch;
  logic        search_end;
  logic [8:0]  top_step;

  logic        emit_pending;
  logic [4:0]  emit_rank;
  logic        emit_pass;
  logic [8:0]  emit_last;

  // forward pass
  // the metric store and the bank belong to one frame until its search ends
  assign forward_start = ~met_busy & bank_full[frame_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bank    <= 1'b0;
      met_busy      <= 1'b0;
      frame_len_m1  <= '0;
      frame_list_m1 <= '0;
      issue_on      <= 1'b0;
      issue_addr    <= '0;
      forward_on    <= 1'b0;
      forward_addr  <= '0;
      forward_done  <= 1'b0;
    end else begin
      if (forward_start) begin
        met_busy      <= 1'b1;
        frame_len_m1  <= bank_len_m1[frame_bank];
        frame_list_m1 <= bank_list_m1[frame_bank];
        issue_on      <= 1'b1;
        issue_addr    <= '0;
        forward_on    <= 1'b1;
        forward_addr  <= '0;
      end else if (search_end) begin
        met_busy     <= 1'b0;
        forward_done <= 1'b0;
        frame_bank   <= ~frame_bank;
      end
      if (issue_on) begin
        issue_addr <= issue_addr + 9'd1;
        issue_on   <= issue_addr != frame_len_m1;
      end
      if (acs_step) begin
        forward_addr <= forward_addr + 9'd1;
        if (forward_addr == frame_len_m1) begin
          forward_on   <= 1'b0;
          forward_done <= 1'b1;
        end
      end
    end
  end

  // branch metric requests, forward pass or walk
  assign bm_request      = issue_on | walk_sym_request;
  assign bm_request_bank = frame_bank;
  assign bm_request_addr = issue_on ? issue_addr : walk_sym_addr;
  assign bm_request_walk = ~issue_on;

  // acs step t writes row t-1 of the metric store
  // the clear is registered for its fanout, the first step comes several cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_clear <= 1'b0;
    end else begin
      acs_clear <= forward_start;
    end
  end

  assign acs_step    = forward_on & bm_valid & ~bm_walk;
  assign acs_force   = forward_addr < 9'd6;
  assign met_command = {8{acs_step}} | walk_met_banks;
  assign met_write   = acs_step;
  assign met_addr    = acs_step ? forward_addr : walk_met_addr;

  // list control
  // candidate k+1 is walked while candidate k is checked, never further ahead
  // walk_idle and last_rank are registered to keep the start decision shallow; walk_idle
  // falls on the cycle of a start, and last_rank settles long before a walk ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_idle <= 1'b0;
      last_rank <= 1'b0;
    end else begin
      walk_idle <= ~walk_busy & write_idle & ~walk_launch & ~walk_start;
      last_rank <= walk_rank == frame_list_m1;
    end
  end

  assign search_start = forward_done & ~search_on & ~read_busy & walk_idle;
  assign crc_start    = search_on & walk_out & walk_idle & ~read_busy & ~crc_done;
  assign more_walks   = ~last_rank & ~stack_empty;
  assign next_walk    = crc_start & more_walks;
  assign search_end   = search_on & crc_done & (crc_pass | list_closed);
  assign top_step     = stack_top[19:11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_on   <= 1'b0;
      walk_out    <= 1'b0;
      walk_rank   <= '0;
      crc_rank    <= '0;
      list_closed <= 1'b0;
    end else begin
      if (search_start) begin
        search_on   <= 1'b1;
        walk_out    <= 1'b1;
        walk_rank   <= '0;
        list_closed <= 1'b0;
      end else if (crc_start) begin
        walk_out    <= more_walks;
        crc_rank    <= walk_rank;
        list_closed <= ~more_walks;
        if (more_walks) begin
          walk_rank <= walk_rank + 5'd1;
        end
      end else if (search_end) begin
        search_on <= 1'b0;
        walk_out  <= 1'b0;
      end
    end
  end

  assign walk_launch = search_start | next_walk;
  assign walk_abort  = search_end;
  assign stack_clear = search_start;
  assign stack_pop   = next_walk;

  // walk start and table entry, one cycle after the pop
  // the table is read only after the walk that follows this write has ended
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_start        <= 1'b0;
      walk_start_addr   <= '0;
      walk_start_state  <= '0;
      walk_start_excess <= '0;
      walk_start_rank   <= '0;
      table_parent      <= '0;
    end else begin
      walk_start <= walk_launch;
      if (walk_launch) begin
        walk_start_addr   <= search_start ? frame_len_m1 : top_step - 9'd1;
        walk_start_state  <= search_start ? 6'd0 : stack_top[10:5];
        walk_start_excess <= search_start ? 12'd0 : stack_top[31:20];
        walk_start_rank   <= search_start ? 5'd0 : walk_rank + 5'd1;
        table_parent      <= search_start ? 5'd0 : stack_top[4:0];
      end
    end
  end

  assign table_write = walk_start;
  assign table_rank  = walk_start_rank;
  assign table_last  = walk_start_addr;

  // search end, the bank frees and the output read back follows
  assign release_bank  = search_end;
  assign release_index = frame_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_pending <= 1'b0;
      emit_rank    <= '0;
      emit_pass    <= 1'b0;
      emit_last    <= '0;
    end else if (search_end) begin
      emit_pending <= 1'b1;
      emit_rank    <= crc_pass ? crc_rank : 5'd0;
      emit_pass    <= crc_pass;
      emit_last    <= frame_len_m1 - 9'd22;
    end else if (out_start) begin
      emit_pending <= 1'b0;
    end
  end

  // the check that ended the search has left the read back idle
  assign out_start = emit_pending;
  assign out_rank  = emit_rank;
  assign out_pass  = emit_pass;

  // read back, crc of a candidate or output of the emitted one
  assign read_start  = crc_start | out_start;
  assign read_output = ~crc_start;
  assign read_rank   = crc_start ? walk_rank : emit_rank;
  assign read_last   = crc_start ? frame_len_m1 - 9'd6 : emit_last;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(acs_step && walk_met_read))
        else $error("lvd_ctrl: forward pass and walk share a metric command");
      assert (!(issue_on && walk_sym_request))
        else $error("lvd_ctrl: forward pass and walk share a symbol request");
      assert (!(walk_met_read && (!forward_done || walk_met_addr > frame_len_m1)))
        else $error("lvd_ctrl: walk read of row %0d, not written for this frame", walk_met_addr);
      assert (!(bm_request && (!met_busy || !bank_full[frame_bank] || bm_request_addr > frame_len_m1)))
        else $error("lvd_ctrl: symbol request of step %0d outside the loaded frame", bm_request_addr + 9'd1);
      assert (!(stack_pop && stack_empty))
        else $error("lvd_ctrl: pop of an empty stack");
      assert (!(out_start && (read_busy || crc_start || search_start)))
        else $error("lvd_ctrl: output read back started while the read back is taken");
      assert (!(walk_launch && !search_start && !crc_start))
        else $error("lvd_ctrl: walk of rank %0d launched without the check of rank %0d", walk_rank + 5'd1, walk_rank);
      assert (!(crc_start && (walk_start || walk_busy || !write_idle)))
        else $error("lvd_ctrl: check of rank %0d started before its walk ended", walk_rank);
      assert (!(crc_start && last_rank != (walk_rank == frame_list_m1)))
        else $error("lvd_ctrl: last rank flag stale at the check of rank %0d", walk_rank);
    end
  end

endmodule
