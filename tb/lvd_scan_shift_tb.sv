// Shifts a pseudo-random sequence through every scan chain of the layout's netlist in shift mode.
// Each chain must show the first 1 after exactly its length in cycles, then the whole sequence.
module lvd_scan_shift_tb;
  localparam int Chains = 5;
  localparam int Flush = 2000;
  localparam int Pattern = 4000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [4:0] scan_in = '0;
  logic [4:0] scan_out;
  logic sym_ready;
  logic [7:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [6:0] m_axis_tuser;
  logic ring_out;

  lvd dut (
    .clk(clk),
    .rst_n(1'b1),
    .sym_valid(1'b0),
    .sym_ready(sym_ready),
    .sym_first(1'b0),
    .sym_data(6'd0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int expected [Chains];
  bit sent [Chains][Pattern];
  bit seen [Chains][Pattern + Flush];
  logic [15:0] lfsr [Chains];
  int errors = 0;

  task automatic shift(input logic [4:0] bits, output logic [4:0] out);
    scan_in = bits;
    #20;
    out = scan_out;
    clk = 1'b1;
    ring_clk = 1'b1;
    #20;
    clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  initial begin
    logic [4:0] bits;
    logic [4:0] out;
    for (int i = 0; i < Chains; i++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", i), expected[i])) begin
        $display("SCAN SHIFT FAIL: no +chain%0d length", i);
        $finish;
      end
      lfsr[i] = 16'hACE1 + 16'(i * 977);
    end

    // flush with zeros
    for (int c = 0; c < Flush; c++) begin
      shift('0, out);
    end

    // the sequence starts with a 1, so its first arrival gives the length
    for (int c = 0; c < Pattern + Flush; c++) begin
      for (int i = 0; i < Chains; i++) begin
        if (c == 0) begin
          bits[i] = 1'b1;
        end else if (c < Pattern) begin
          bits[i] = lfsr[i][0];
          lfsr[i] = {1'b0, lfsr[i][15:1]} ^ (lfsr[i][0] ? 16'hB400 : 16'h0000);
        end else begin
          bits[i] = 1'b0;
        end
        if (c < Pattern) sent[i][c] = bits[i];
      end
      shift(bits, out);
      for (int i = 0; i < Chains; i++) seen[i][c] = out[i];
    end

    for (int i = 0; i < Chains; i++) begin
      int length;
      int mismatches;
      length = -1;
      mismatches = 0;
      for (int c = 0; c < Pattern + Flush; c++) begin
        if (seen[i][c] == 1'b1) begin
          length = c;
          break;
        end
      end
      if (length >= 0) begin
        for (int c = 0; c < Pattern; c++) begin
          if (c + length < Pattern + Flush && seen[i][c + length] != sent[i][c]) mismatches++;
        end
      end
      $display("chain %0d: length %0d, expected %0d, %0d mismatches in %0d bits", i, length, expected[i], mismatches, Pattern);
      if (length != expected[i] || mismatches != 0) errors++;
    end

    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains", errors);
    $finish;
  end
endmodule
