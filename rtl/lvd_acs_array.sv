module lvd_acs_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         step,
  input  logic         force_zero,
  input  logic [15:0]  bm,
  output logic [511:0] metrics
);

  logic         gated_clk;
  logic [511:0] next_metrics;

  lvd_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | step),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // one cell per state, predecessors {s[4:0], b}
  for (genvar s = 0; s < 64; s++) begin : g_cell
    localparam logic [5:0] STATE    = 6'(s);
    localparam logic [6:0] REGISTER = {STATE, 1'b0};
    localparam logic       C1       = ^(REGISTER & 7'b1111001);
    localparam logic       C2       = ~^(REGISTER & 7'b1011011);
    localparam int         PAIR0    = {30'd0, C1, C2};
    localparam int         PAIR1    = {30'd0, ~C1, ~C2};
    localparam int         P0       = 2 * (s % 32);
    localparam int         P1       = P0 + 1;

    logic [7:0] sum0;
    logic [7:0] sum1;
    logic       pick1;

    assign sum0  = metrics[8*P0 +: 8] + {4'd0, bm[4*PAIR0 +: 4]};
    assign sum1  = metrics[8*P1 +: 8] + {4'd0, bm[4*PAIR1 +: 4]};
    assign pick1 = (8'(sum1 - sum0) > 8'd127) & ~force_zero;

    assign next_metrics[8*s +: 8] = clear ? 8'd0 : (pick1 ? sum1 : sum0);
  end

  // no reset: a forward pass clears the metrics before its first step
  always_ff @(posedge gated_clk) begin
    metrics <= next_metrics;
  end

endmodule
