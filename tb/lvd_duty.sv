`timescale 1ns / 1ps

// the bad case of the run script points the step count at a signal that never toggles
`ifndef LVD_DUTY_STEP
`define LVD_DUTY_STEP lvd_tb.dut.u_ctrl.acs_step
`endif

module lvd_duty;

  typedef enum int {
    CYCLES,
    SYM_ACCEPT,
    SYM_WRITE,
    SYM_READ,
    FORWARD_START,
    FORWARD_ON,
    ACS_STEP,
    WALK_START,
    WALK_BUSY,
    WALK_MET_READ,
    STACK_INSERT,
    STACK_POP,
    STACK_CLEAR,
    TABLE_WRITE,
    CAND_WRITE,
    READ_BUSY,
    CAND_READ,
    OUT_BEAT,
    UNITS
  } unit_t;

  typedef enum int {
    MEN,
    WEN,
    REN,
    ADDR,
    DIN,
    BM,
    PINS
  } pin_t;

  // per port the eight states of {MEN, WEN, REN} at the clock pin, then for each input pin
  // rise and fall under MEN high and rise and fall under MEN low
  localparam int STATES = 8;
  localparam int PORT_COUNTS = STATES + 4 * PINS;
  localparam int PORTS = 12;
  localparam int GATES = 106;
  localparam int PORT_BASE = UNITS;
  localparam int GATE_BASE = PORT_BASE + PORTS * PORT_COUNTS;
  localparam int COUNTERS = GATE_BASE + GATES;

  longint count [COUNTERS];
  longint marks [$];
  longint starts [$];

  // memory ports
  string memory [PORTS];
  string side [PORTS];
  logic [63:0] pin [PORTS][PINS];
  logic [63:0] previous [PORTS][PINS];

  for (genvar i = 0; i < 8; i++) begin : g_met
    assign pin[i][MEN]  = 64'(lvd_tb.dut.u_met_ram[i].u_bank.u_sram.u_macro.A_MEN);
    assign pin[i][WEN]  = 64'(lvd_tb.dut.u_met_ram[i].u_bank.u_sram.u_macro.A_WEN);
    assign pin[i][REN]  = 64'(lvd_tb.dut.u_met_ram[i].u_bank.u_sram.u_macro.A_REN);
    assign pin[i][ADDR] = 64'(lvd_tb.dut.u_met_ram[i].u_bank.u_sram.u_macro.A_ADDR);
    assign pin[i][DIN]  = 64'(lvd_tb.dut.u_met_ram[i].u_bank.u_sram.u_macro.A_DIN);
    assign pin[i][BM]   = 64'(lvd_tb.dut.u_met_ram[i].u_bank.u_sram.u_macro.A_BM);
    initial memory[i] = $sformatf("met%0d", i);
    initial side[i] = "A";
  end

  assign pin[8][MEN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.A_MEN);
  assign pin[8][WEN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.A_WEN);
  assign pin[8][REN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.A_REN);
  assign pin[8][ADDR] = 64'(lvd_tb.dut.u_sym_ram.u_macro.A_ADDR);
  assign pin[8][DIN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.A_DIN);
  assign pin[8][BM]   = 64'(lvd_tb.dut.u_sym_ram.u_macro.A_BM);
  assign pin[9][MEN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.B_MEN);
  assign pin[9][WEN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.B_WEN);
  assign pin[9][REN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.B_REN);
  assign pin[9][ADDR] = 64'(lvd_tb.dut.u_sym_ram.u_macro.B_ADDR);
  assign pin[9][DIN]  = 64'(lvd_tb.dut.u_sym_ram.u_macro.B_DIN);
  assign pin[9][BM]   = 64'(lvd_tb.dut.u_sym_ram.u_macro.B_BM);

  assign pin[10][MEN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.A_MEN);
  assign pin[10][WEN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.A_WEN);
  assign pin[10][REN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.A_REN);
  assign pin[10][ADDR] = 64'(lvd_tb.dut.u_cand_ram.u_macro.A_ADDR);
  assign pin[10][DIN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.A_DIN);
  assign pin[10][BM]   = 64'(lvd_tb.dut.u_cand_ram.u_macro.A_BM);
  assign pin[11][MEN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.B_MEN);
  assign pin[11][WEN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.B_WEN);
  assign pin[11][REN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.B_REN);
  assign pin[11][ADDR] = 64'(lvd_tb.dut.u_cand_ram.u_macro.B_ADDR);
  assign pin[11][DIN]  = 64'(lvd_tb.dut.u_cand_ram.u_macro.B_DIN);
  assign pin[11][BM]   = 64'(lvd_tb.dut.u_cand_ram.u_macro.B_BM);

  initial begin
    memory[8] = "sym";
    side[8] = "A";
    memory[9] = "sym";
    side[9] = "B";
    memory[10] = "cand";
    side[10] = "A";
    memory[11] = "cand";
    side[11] = "B";
  end

  // clock gates
  logic [GATES-1:0] gate_enable;
  string gate [GATES];

  assign gate_enable[0] = lvd_tb.dut.u_acs.u_gate.enable;
  initial gate[0] = "u_acs.u_gate";

  for (genvar i = 0; i < 8; i++) begin : g_bank
    localparam int FIRST = 1 + 4 * i;
    assign gate_enable[FIRST]     = lvd_tb.dut.u_met_ram[i].u_bank.u_mouth_data_gate.enable;
    assign gate_enable[FIRST + 1] = lvd_tb.dut.u_met_ram[i].u_bank.u_pin_data_gate.enable;
    assign gate_enable[FIRST + 2] = lvd_tb.dut.u_met_ram[i].u_bank.u_capture_gate.enable;
    assign gate_enable[FIRST + 3] = lvd_tb.dut.u_met_ram[i].u_bank.u_row_gate.enable;
    initial begin
      gate[FIRST]     = $sformatf("u_met_ram[%0d].u_bank.u_mouth_data_gate", i);
      gate[FIRST + 1] = $sformatf("u_met_ram[%0d].u_bank.u_pin_data_gate", i);
      gate[FIRST + 2] = $sformatf("u_met_ram[%0d].u_bank.u_capture_gate", i);
      gate[FIRST + 3] = $sformatf("u_met_ram[%0d].u_bank.u_row_gate", i);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_row
    assign gate_enable[33 + i] = lvd_tb.dut.u_walk.g_row[i].u_row_gate.enable;
    initial gate[33 + i] = $sformatf("u_walk.g_row[%0d].u_row_gate", i);
  end

  for (genvar i = 0; i < 32; i++) begin : g_slot
    assign gate_enable[41 + i] = lvd_tb.dut.u_stack.g_slot[i].u_gate.enable;
    initial gate[41 + i] = $sformatf("u_stack.g_slot[%0d].u_gate", i);
  end

  assign gate_enable[73] = lvd_tb.dut.u_ring.u_send_gate.enable;
  initial gate[73] = "u_ring.u_send_gate";

  for (genvar i = 0; i < 32; i++) begin : g_rank
    assign gate_enable[74 + i] = lvd_tb.dut.u_cand_table.g_rank[i].u_gate.enable;
    initial gate[74 + i] = $sformatf("u_cand_table.g_rank[%0d].u_gate", i);
  end

  // counting
  function automatic void count_port(input int port);
    int base;
    int offset;
    base = PORT_BASE + port * PORT_COUNTS;
    count[base + int'({pin[port][MEN][0], pin[port][WEN][0], pin[port][REN][0]})]++;
    for (int p = 0; p < PINS; p++) begin
      offset = base + STATES + 4 * p + (pin[port][MEN][0] ? 0 : 2);
      count[offset]     += $countones(~previous[port][p] & pin[port][p]);
      count[offset + 1] += $countones(previous[port][p] & ~pin[port][p]);
    end
  endfunction

  // a toggle is counted at the edge that samples the new value, under MEN as sampled there
  // edges in reset only record the pin values
  always @(posedge lvd_tb.dut.clk) begin
    if (lvd_tb.dut.core_rst_n) begin
      if (lvd_tb.dut.u_ctrl.forward_start) begin
        starts.push_back(count[CYCLES]);
        foreach (count[k]) marks.push_back(count[k]);
      end

      count[CYCLES]++;
      count[SYM_ACCEPT]    += 64'(lvd_tb.sym_valid & lvd_tb.sym_ready);
      count[SYM_WRITE]     += 64'(lvd_tb.dut.u_sym_ram.write);
      count[SYM_READ]      += 64'(lvd_tb.dut.u_sym_ram.read);
      count[FORWARD_START] += 64'(lvd_tb.dut.u_ctrl.forward_start);
      count[FORWARD_ON]    += 64'(lvd_tb.dut.u_ctrl.forward_on);
      count[ACS_STEP]      += 64'(`LVD_DUTY_STEP);
      count[WALK_START]    += 64'(lvd_tb.dut.u_walk.start);
      count[WALK_BUSY]     += 64'(lvd_tb.dut.u_walk.busy);
      count[WALK_MET_READ] += 64'(lvd_tb.dut.u_walk.met_read);
      count[STACK_INSERT]  += 64'(lvd_tb.dut.u_stack.insert);
      count[STACK_POP]     += 64'(lvd_tb.dut.u_stack.pop);
      count[STACK_CLEAR]   += 64'(lvd_tb.dut.u_stack.clear);
      count[TABLE_WRITE]   += 64'(lvd_tb.dut.u_cand_table.write);
      count[CAND_WRITE]    += 64'(lvd_tb.dut.u_cand_ram.write);
      count[READ_BUSY]     += 64'(lvd_tb.dut.u_crc.busy);
      count[CAND_READ]     += 64'(lvd_tb.dut.u_cand_ram.read);
      count[OUT_BEAT]      += 64'(lvd_tb.m_axis_tvalid & lvd_tb.m_axis_tready);

      for (int port = 0; port < PORTS; port++) count_port(port);

      for (int g = 0; g < GATES; g++) count[GATE_BASE + g] += 64'(gate_enable[g]);
    end
    previous = pin;
  end

  // table
  function automatic string counter_name(input int k);
    unit_t unit;
    pin_t name;
    int port;
    int slot;
    string prefix;
    if (k < PORT_BASE) begin
      unit = unit_t'(k);
      return {"unit.", unit.name().tolower()};
    end
    if (k >= GATE_BASE) return {"gate.", gate[k - GATE_BASE]};
    port = (k - PORT_BASE) / PORT_COUNTS;
    slot = (k - PORT_BASE) % PORT_COUNTS;
    prefix = {"sram.", memory[port], ".", side[port], "_"};
    if (slot < STATES) return $sformatf("%sCLK.men%0d_wen%0d_ren%0d", prefix, slot[2], slot[1], slot[0]);
    slot -= STATES;
    name = pin_t'(slot / 4);
    return $sformatf("%s%s.%s.men%0d", prefix, name.name(), (slot % 2) ? "fall" : "rise", (slot % 4) < 2);
  endfunction

  // spans: lead from the reset release to the first forward start, an interval from each start to
  // the next, and last from the last start to the end of the run
  function automatic longint span(input int k, input int s);
    longint from;
    longint to;
    from = (s == 0) ? 0 : marks[(s - 1) * COUNTERS + k];
    to = (s == starts.size()) ? count[k] : marks[s * COUNTERS + k];
    return to - from;
  endfunction

  final begin
    string line;
    int intervals;
    real total;
    intervals = starts.size() - 1;

    line = "name count cycles lead";
    for (int s = 1; s <= intervals; s++) line = {line, $sformatf(" interval_%0d", s)};
    if (starts.size() > 0) line = {line, " last"};
    $display("DUTY %s interval_mean", line);

    line = $sformatf("start_cycle - %0d 0", count[CYCLES]);
    foreach (starts[s]) line = {line, $sformatf(" %0d", starts[s])};
    $display("DUTY %s -", line);

    for (int k = 0; k < COUNTERS; k++) begin
      line = $sformatf("%s %0d %0d", counter_name(k), count[k], count[CYCLES]);
      total = 0.0;
      for (int s = 0; s <= starts.size(); s++) begin
        line = {line, $sformatf(" %0d", span(k, s))};
        if (s >= 1 && s <= intervals) total += real'(span(k, s));
      end
      if (intervals > 0) $display("DUTY %s %0.2f", line, total / intervals);
      else $display("DUTY %s -", line);
    end
  end

endmodule
