module lvd_cand_table (
  input  logic       clk,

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
  logic [13:0] entry [32];

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_rank] <= {write_parent, write_last};
    end
  end

  assign read_parent = entry[read_rank][13:9];
  assign read_last   = entry[read_rank][8:0];

endmodule
