`timescale 1ns / 1ps

module lvd_fourstate_tb;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n;
  logic       ring_rst_n;
  logic       sym_valid;
  logic       sym_first;
  logic [5:0] sym_data;
  logic       m_axis_tready;
  logic       ring_in;
  logic       ring_shift;
  logic       ring_capture;
  logic       ring_update;
  logic       scan_mode;
  logic       scan_en;
  logic [4:0] scan_in;

  logic       sym_ready;
  logic [7:0] m_axis_tdata;
  logic       m_axis_tvalid;
  logic       m_axis_tlast;
  logic [6:0] m_axis_tuser;
  logic       ring_out;
  logic [4:0] scan_out;

  int  errors = 0;
  bit  skip_reset = 1'b0;
  bit  checking = 1'b0;

  lvd dut (.*);

  always #4.3475 clk = ~clk;
  always #25.0 ring_clk = ~ring_clk;

  // control outputs must be known on every edge once a reset has acted
  // a reduction, since Icarus 13 misreads $isunknown of a concatenation
  always @(negedge clk) begin
    if (checking && (^{sym_ready, m_axis_tvalid, m_axis_tlast, scan_out}) === 1'bx) begin
      errors++;
      if (errors <= 5) $display("ERROR %t: core control output unknown: sym_ready %b tvalid %b tlast %b scan_out %b",
                                $realtime, sym_ready, m_axis_tvalid, m_axis_tlast, scan_out);
    end
  end

  always @(negedge ring_clk) begin
    if (checking && (ring_out !== 1'b0 && ring_out !== 1'b1)) begin
      errors++;
      if (errors <= 5) $display("ERROR %t: ring_out unknown", $realtime);
    end
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%d", skip_reset));

    // inputs idle, memories and registers left at x
    sym_valid     = 1'b0;
    sym_first     = 1'b0;
    sym_data      = '0;
    m_axis_tready = 1'b1;
    ring_in       = 1'b0;
    ring_shift    = 1'b0;
    ring_capture  = 1'b0;
    ring_update   = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    // both resets from power-up
    rst_n      = skip_reset ? 1'b1 : 1'b0;
    ring_rst_n = skip_reset ? 1'b1 : 1'b0;
    wait_ring(2);
    checking = 1'b1;
    wait_ring(4);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(20);

    // core reset alone
    rst_n = skip_reset ? 1'b1 : 1'b0;
    wait_ring(5);
    rst_n = 1'b1;
    wait_ring(20);

    // ring reset alone
    ring_rst_n = skip_reset ? 1'b1 : 1'b0;
    wait_ring(5);
    ring_rst_n = 1'b1;
    wait_ring(20);

    if (errors == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
