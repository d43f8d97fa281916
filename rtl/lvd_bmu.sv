module lvd_bmu (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_bank,
  input  logic [8:0]  request_addr,
  input  logic        request_walk,

  output logic        sym_read,
  output logic [8:0]  sym_read_addr,
  input  logic [15:0] sym_rdata,

  output logic        bm_valid,
  output logic        bm_walk,
  output logic [15:0] bm
);

  logic        read_high;
  logic        read_walk;
  logic        data_valid;
  logic        data_high;
  logic        data_walk;
  logic        word_valid;
  logic        word_high;
  logic        word_walk;
  logic [11:0] word;
  logic [5:0]  symbols;
  logic [2:0]  y1;
  logic [2:0]  y2;
  logic [15:0] next_bm;

  // read request at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_read      <= 1'b0;
      sym_read_addr <= '0;
      read_high     <= 1'b0;
      read_walk     <= 1'b0;
    end else begin
      sym_read      <= request;
      sym_read_addr <= {request_bank, request_addr[8:1]};
      read_high     <= request_addr[0];
      read_walk     <= request_walk;
    end
  end

  // read data on the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_high  <= 1'b0;
      data_walk  <= 1'b0;
    end else begin
      data_valid <= sym_read;
      data_high  <= read_high;
      data_walk  <= read_walk;
    end
  end

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_high  <= 1'b0;
      word_walk  <= 1'b0;
    end else begin
      word_valid <= data_valid;
      word_high  <= data_high;
      word_walk  <= data_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      word <= {sym_rdata[13:8], sym_rdata[5:0]};
    end
  end

  // branch metric of each code pair {c1, c2}
  assign symbols = word_high ? word[11:6] : word[5:0];
  assign y1      = symbols[2:0];
  assign y2      = symbols[5:3];

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam logic C1 = pair[1];
    localparam logic C2 = pair[0];
    logic [2:0] distance1;
    logic [2:0] distance2;
    assign distance1 = C1 ? ~y1 : y1;
    assign distance2 = C2 ? ~y2 : y2;
    assign next_bm[4*pair +: 4] = {1'b0, distance1} + {1'b0, distance2};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_valid <= 1'b0;
      bm_walk  <= 1'b0;
    end else begin
      bm_valid <= word_valid;
      bm_walk  <= word_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      bm <= next_bm;
    end
  end

endmodule
