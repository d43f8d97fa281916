module lvd_walk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [8:0]   start_addr,
  input  logic [5:0]   start_state,
  input  logic [11:0]  start_excess,
  input  logic [4:0]   start_rank,
  input  logic         abort,
  output logic         busy,

  output logic         met_read,
  output logic [8:0]   met_read_addr,
  output logic [7:0]   met_read_banks,
  input  logic [7:0]   row_valid,
  input  logic [511:0] row_data,

  output logic         sym_request,
  output logic [8:0]   sym_request_addr,
  input  logic         bm_valid,
  input  logic [15:0]  bm,

  output logic         cand_write,
  output logic [8:0]   cand_write_addr,
  output logic [31:0]  cand_wdata,
  output logic [31:0]  cand_wmask,

  output logic         stack_insert,
  output logic [31:0]  stack_entry
);

  logic         issue_slot;
  logic         met_on;
  logic [8:0]   met_addr;
  logic         sym_on;
  logic [8:0]   sym_addr;

  logic         loop_on;
  logic [8:0]   loop_addr;
  logic [5:0]   state;
  logic [4:0]   rank;
  logic [11:0]  excess;
  logic         phase0;
  logic         phase1;
  logic         cand_bit;
  logic [1:0]   ahead;
  logic [2:0]   read_bank;
  logic [7:0]   read_banks;
  logic         row_arrived;
  logic [511:0] row;

  logic [15:0]  pair;
  logic         c1;
  logic         c2;
  logic [1:0]   index0;
  logic [1:0]   index1;
  logic [7:0]   metric0;
  logic [7:0]   metric1;
  logic [3:0]   branch0;
  logic [3:0]   branch1;
  logic [7:0]   sum0;
  logic [7:0]   sum1;
  logic [7:0]   difference;
  logic         pick1;

  logic         score_valid;
  logic [7:0]   score_difference;
  logic         score_pick1;
  logic [5:0]   score_state;
  logic [8:0]   score_step;
  logic [7:0]   margin;
  logic [12:0]  total;
  logic [11:0]  score;

  // read issue, one step every second cycle
  // the symbols of a step are requested one slot after its row, which matches
  // the shorter latency of the symbol path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
      met_on     <= 1'b0;
      met_addr   <= '0;
      sym_on     <= 1'b0;
      sym_addr   <= '0;
    end else if (abort) begin
      issue_slot <= 1'b0;
      met_on     <= 1'b0;
      sym_on     <= 1'b0;
    end else if (start) begin
      issue_slot <= 1'b1;
      met_on     <= 1'b1;
      met_addr   <= start_addr;
      sym_on     <= 1'b0;
    end else if (issue_slot) begin
      issue_slot <= 1'b0;
      sym_on     <= met_on;
      sym_addr   <= met_addr;
      met_on     <= met_on & (met_addr != 9'd0);
      met_addr   <= met_addr - 9'd1;
    end else begin
      issue_slot <= met_on | sym_on;
    end
  end

  assign met_read         = issue_slot & met_on;
  assign met_read_addr    = met_addr;
  assign sym_request      = issue_slot & sym_on;
  assign sym_request_addr = sym_addr;

  // banks of the issued step
  // the state register trails the issue by up to three steps, and each step shifts one survivor
  // bit into the state, so the bank index s[4:2] of the issued step is known for up to two steps
  // ahead and narrowed to two banks at three
  assign ahead = 2'(loop_addr - met_addr);

  always_comb begin
    case (ahead)
      2'd0:    read_bank = state[4:2];
      2'd1:    read_bank = state[3:1];
      2'd2:    read_bank = state[2:0];
      default: read_bank = {state[1:0], 1'b0};
    endcase
  end

  assign read_banks     = (8'd1 << read_bank) | ((ahead == 2'd3) ? (8'd2 << read_bank) : 8'd0);
  assign met_read_banks = met_read ? read_banks : 8'd0;

  // row register, one gate per bank
  assign row_arrived = |row_valid;

  for (genvar b = 0; b < 8; b++) begin : g_row
    logic row_clk;

    lvd_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_valid[b] & loop_on),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row[64*b +: 64] <= row_data[64*b +: 64];
    end
  end

  // loop control, first cycle of a step after its row arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_on         <= 1'b0;
      loop_addr       <= '0;
      state           <= '0;
      rank            <= '0;
      excess          <= '0;
      cand_wmask      <= '0;
      phase0          <= 1'b0;
      phase1          <= 1'b0;
      cand_write      <= 1'b0;
      cand_write_addr <= '0;
      cand_bit        <= 1'b0;
    end else if (abort) begin
      loop_on    <= 1'b0;
      phase0     <= 1'b0;
      phase1     <= 1'b0;
      cand_write <= 1'b0;
    end else begin
      if (start) begin
        loop_on    <= 1'b1;
        loop_addr  <= start_addr;
        state      <= start_state;
        rank       <= start_rank;
        excess     <= start_excess;
        cand_wmask <= 32'd1 << start_rank;
      end
      phase0     <= row_arrived & loop_on;
      phase1     <= phase0;
      cand_write <= phase0;
      if (phase0) begin
        cand_write_addr <= loop_addr;
        cand_bit        <= state[5];
      end
      if (phase1) begin
        state     <= {state[4:0], pick1};
        loop_addr <= loop_addr - 9'd1;
        loop_on   <= loop_addr != 9'd0;
      end
    end
  end

  assign cand_wdata = {32{cand_bit}};

  // predecessor pair and branch metrics
  assign pair   = row[16*state[4:0] +: 16];
  assign c1     = ^({state, 1'b0} & 7'b1111001);
  assign c2     = ~^({state, 1'b0} & 7'b1011011);
  assign index0 = {c1, c2};
  assign index1 = ~index0;

  always_ff @(posedge clk) begin
    if (phase0) begin
      metric0 <= pair[7:0];
      metric1 <= pair[15:8];
      branch0 <= bm[4*index0 +: 4];
      branch1 <= bm[4*index1 +: 4];
    end
  end

  // compare and select, second cycle of a step
  // steps 1 to 6 take p0 because only paths from state 0 exist there
  assign sum0       = metric0 + {4'd0, branch0};
  assign sum1       = metric1 + {4'd0, branch1};
  assign difference = sum1 - sum0;
  assign pick1      = difference[7] & (loop_addr > 9'd5);

  // score of the rejected predecessor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid  <= 1'b0;
      stack_insert <= 1'b0;
    end else if (abort) begin
      score_valid  <= 1'b0;
      stack_insert <= 1'b0;
    end else begin
      score_valid  <= phase1 & (loop_addr > 9'd5);
      stack_insert <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (phase1) begin
      score_difference <= difference;
      score_pick1      <= pick1;
      score_state      <= {state[4:0], ~pick1};
      score_step       <= loop_addr;
    end
  end

  assign margin = score_pick1 ? (8'd0 - score_difference) : score_difference;
  assign total  = {1'b0, excess} + {5'd0, margin};
  assign score  = total[12] ? 12'hfff : total[11:0];

  always_ff @(posedge clk) begin
    if (score_valid) begin
      stack_entry <= {score, score_step, score_state, rank};
    end
  end

  // the issue and the inserts end before the loop does
  assign busy = loop_on | cand_write;

  // the branch metrics of a step arrive with its row
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!phase0 || bm_valid)
        else $error("lvd_walk: row of step %0d arrived without its branch metrics", loop_addr + 9'd1);
      assert (!(phase0 && phase1))
        else $error("lvd_walk: rows arrived in consecutive cycles");
      assert (!met_read || loop_addr - met_addr <= 9'd3)
        else $error("lvd_walk: read of step %0d issued more than three steps ahead of the state", met_addr + 9'd1);
      assert (!(row_arrived && loop_on && !row_valid[phase1 ? state[3:1] : state[4:2]]))
        else $error("lvd_walk: row arrived without the bank of its state");
      assert (!(start && busy))
        else $error("lvd_walk: start while a walk is running");
      assert (loop_on || !(met_on || sym_on || score_valid || stack_insert))
        else $error("lvd_walk: issue or insert after the loop ended");
      assert (!(phase1 && !abort && loop_addr == 9'd0 && {state[4:0], pick1} != 6'd0))
        else $error("lvd_walk: walk of rank %0d did not end in state 0", rank);
    end
  end

endmodule
