module lvd_met_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        command,
  input  logic        command_write,
  input  logic [8:0]  command_addr,
  input  logic [63:0] write_data,

  output logic        row_valid,
  output logic [63:0] row_data
);

  logic        mouth_command;
  logic        mouth_write;
  logic [8:0]  mouth_addr;
  logic [63:0] mouth_data;
  logic        pin_command;
  logic        pin_write;
  logic [8:0]  pin_addr;
  logic [63:0] pin_data;
  logic [63:0] sram_rdata;
  logic        read_pending;
  logic        capture_valid;
  logic [63:0] capture;
  logic        mouth_data_clk;
  logic        pin_data_clk;
  logic        capture_clk;
  logic        row_clk;

  // command at the channel mouth
  // keep leaves each bank its own command and valid registers beside its macro,
  // which synthesis would otherwise merge into one copy for all eight
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mouth_command <= 1'b0;
      mouth_write   <= 1'b0;
      mouth_addr    <= '0;
    end else begin
      mouth_command <= command;
      mouth_write   <= command_write;
      mouth_addr    <= command_addr;
    end
  end

  lvd_clock_gate u_mouth_data_gate (
    .clk         (clk),
    .enable      (command & command_write),
    .test_enable (scan_en),
    .gated_clk   (mouth_data_clk)
  );

  always_ff @(posedge mouth_data_clk) begin
    mouth_data <= write_data;
  end

  // command at the macro pins
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_command <= 1'b0;
      pin_write   <= 1'b0;
      pin_addr    <= '0;
    end else begin
      pin_command <= mouth_command;
      pin_write   <= mouth_write;
      pin_addr    <= mouth_addr;
    end
  end

  lvd_clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (mouth_command & mouth_write),
    .test_enable (scan_en),
    .gated_clk   (pin_data_clk)
  );

  always_ff @(posedge pin_data_clk) begin
    pin_data <= mouth_data;
  end

  lvd_sram_met u_sram (
    .clk    (clk),
    .enable (pin_command),
    .write  (pin_write),
    .addr   (pin_addr),
    .wdata  (pin_data),
    .rdata  (sram_rdata)
  );

  // read capture beside the macro
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
      row_valid     <= 1'b0;
    end else begin
      read_pending  <= pin_command & ~pin_write;
      capture_valid <= read_pending;
      row_valid     <= capture_valid;
    end
  end

  lvd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= sram_rdata;
  end

  // read data at the channel mouth
  lvd_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= capture;
  end

endmodule
