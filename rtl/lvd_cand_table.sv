module lvd_cand_table (
  input  logic       clk,
  input  logic       scan_en,

  input  logic       write,
  input  logic [4:0] write_rank,
  input  logic [4:0] write_parent,
  input  logic [8:0] write_last,

  input  logic [4:0] read_rank,
  output logic [4:0] read_parent,
  output logic [8:0] read_last
);

  // parent rank and last owned address of each rank
  // no reset: a read back follows only ranks that the current search has walked
  logic [31:0][13:0] entry;
  logic [13:0]       read_entry;

  // one clock gate a rank, as a search writes only a few ranks
  for (genvar r = 0; r < 32; r++) begin : g_rank
    logic rank_clk;

    lvd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_rank == 5'(r))),
      .test_enable (scan_en),
      .gated_clk   (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      entry[r] <= {write_parent, write_last};
    end
  end

  assign read_entry  = entry[read_rank];
  assign read_parent = read_entry[13:9];
  assign read_last   = read_entry[8:0];

endmodule
