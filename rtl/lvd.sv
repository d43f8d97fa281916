module lvd #(
  parameter int STACK_DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       sym_valid,
  output logic       sym_ready,
  input  logic       sym_first,
  input  logic [5:0] sym_data,

  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tvalid,
  input  logic       m_axis_tready,
  output logic       m_axis_tlast,
  output logic [6:0] m_axis_tuser,

  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in,
  output logic       ring_out,
  input  logic       ring_shift,
  input  logic       ring_capture,
  input  logic       ring_update,

  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [4:0] scan_in,
  output logic [4:0] scan_out
);

  // placeholder body: ports and memories only, replaced by the full design
  assign scan_out = '0;

  logic        core_rst_n;
  logic [8:0]  addr;
  logic [63:0] row [8];
  logic [15:0] sym_word;
  logic [31:0] cand_word;

  lvd_reset_sync u_core_reset (.clk(clk), .rst_n_async(rst_n), .scan_mode(scan_mode), .rst_n(core_rst_n));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) addr <= '0;
    else addr <= addr + 9'd1;
  end

  for (genvar i = 0; i < 8; i++) begin : u_met_ram
    lvd_sram_met u_sram (.clk(clk), .enable(1'b1), .write(addr[0]), .addr(addr), .wdata({8{sym_data, 2'b00}}), .rdata(row[i]));
  end

  lvd_sram_sym u_sym_ram (.clk(clk), .write(sym_valid), .write_addr(addr), .wdata({2'b00, sym_data, 2'b00, sym_data}), .wmask(16'hffff),
                          .read(1'b1), .read_addr(~addr), .rdata(sym_word));

  lvd_sram_cand u_cand_ram (.clk(clk), .rst_n(core_rst_n), .write(addr[1]), .write_addr(addr), .wdata({2{sym_word}}), .wmask('1),
                            .read(1'b1), .read_addr(addr + 9'd3), .rdata(cand_word), .write_idle());

  assign sym_ready     = core_rst_n;
  assign m_axis_tdata  = row[0][7:0] ^ row[1][7:0] ^ row[2][7:0] ^ row[3][7:0] ^ row[4][7:0] ^ row[5][7:0] ^ row[6][7:0] ^ row[7][7:0] ^ cand_word[7:0];
  assign m_axis_tvalid = m_axis_tready;
  assign m_axis_tlast  = addr[8];
  assign m_axis_tuser  = cand_word[14:8];
  assign ring_out      = ring_in & ring_shift & ring_capture & ring_update & ring_clk & ring_rst_n;

endmodule
