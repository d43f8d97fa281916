module lvd_sram_cand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  input  logic        read,
  input  logic [8:0]  read_addr,
  output logic [31:0] rdata,
  output logic        write_idle
);

  logic        held_valid;
  logic [8:0]  held_addr;
  logic [31:0] held_data;
  logic [31:0] held_mask;
  logic        port_write;
  logic [8:0]  port_addr;
  logic [31:0] port_data;
  logic [31:0] port_mask;
  logic        collide;
  logic        macro_write;

  // held write first
  assign port_write = held_valid | write;
  assign port_addr  = held_valid ? held_addr : write_addr;
  assign port_data  = held_valid ? held_data : wdata;
  assign port_mask  = held_valid ? held_mask : wmask;

  // the macro has no arbitration, so a write that meets a read of its word waits a cycle
  // the hold registers follow the port every cycle, which keeps the compare off their enables
  assign collide     = port_write & read & (port_addr == read_addr);
  assign macro_write = port_write & ~collide;
  assign write_idle  = ~held_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_addr  <= '0;
      held_data  <= '0;
      held_mask  <= '0;
    end else begin
      held_valid <= collide;
      held_addr  <= port_addr;
      held_data  <= port_data;
      held_mask  <= port_mask;
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_write),
    .A_WEN       (macro_write),
    .A_REN       (1'b0),
    .A_ADDR      (port_addr),
    .A_DIN       (port_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (port_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read),
    .B_WEN       (1'b0),
    .B_REN       (read),
    .B_ADDR      (read_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (rdata),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // the walk writes at most every second cycle
  always @(posedge clk) begin
    assert (!(held_valid && write))
      else $error("lvd_sram_cand: write arrived while a held write was pending");
    assert (!(macro_write && read && port_addr == read_addr))
      else $error("lvd_sram_cand: read and write of word %0d in one cycle", port_addr);
  end

endmodule
