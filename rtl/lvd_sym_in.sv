module lvd_sym_in (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sym_valid,
  output logic            sym_ready,
  input  logic            sym_first,
  input  logic [5:0]      sym_data,

  input  logic [4:0]      cfg_list_size_m1,
  input  logic [8:0]      cfg_frame_len_m1,
  input  logic            cfg_ready,

  output logic            sym_write,
  output logic [8:0]      sym_write_addr,
  output logic [15:0]     sym_wdata,
  output logic [15:0]     sym_wmask,

  input  logic            release_bank,
  input  logic            release_index,
  output logic [1:0]      bank_full,
  output logic [1:0][8:0] bank_len_m1,
  output logic [1:0][4:0] bank_list_m1
);

  logic       load_bank;
  logic       loading;
  logic [8:0] count;
  logic       accept;
  logic       frame_start;
  logic       frame_step;
  logic       frame_end;
  logic       next_load_bank;
  logic       next_loading;
  logic [1:0] next_bank_full;

  // beat decode
  assign accept      = sym_valid & sym_ready;
  assign frame_start = accept & sym_first;
  assign frame_step  = accept & ~sym_first & loading;
  assign frame_end   = frame_step & (count == bank_len_m1[load_bank]);

  // bank state
  always_comb begin
    next_load_bank = load_bank;
    next_loading   = loading;
    next_bank_full = bank_full;
    if (release_bank) begin
      next_bank_full[release_index] = 1'b0;
    end
    if (frame_start) begin
      next_loading = 1'b1;
    end else if (frame_end) begin
      next_loading              = 1'b0;
      next_load_bank            = ~load_bank;
      next_bank_full[load_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_bank <= 1'b0;
      loading   <= 1'b0;
      bank_full <= '0;
      sym_ready <= 1'b0;
    end else begin
      load_bank <= next_load_bank;
      loading   <= next_loading;
      bank_full <= next_bank_full;
      sym_ready <= cfg_ready & (next_loading | ~next_bank_full[next_load_bank]);
    end
  end

  // step count and the frame's configuration, latched at its first step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (frame_start) begin
      count <= 9'd1;
    end else if (frame_step) begin
      count <= count + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      bank_len_m1[load_bank]  <= cfg_frame_len_m1;
      bank_list_m1[load_bank] <= cfg_list_size_m1;
    end
  end

  // symbol write, two steps a word, odd steps in the low half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_write      <= 1'b0;
      sym_write_addr <= '0;
      sym_wdata      <= '0;
      sym_wmask      <= '0;
    end else begin
      sym_write <= frame_start | frame_step;
      if (frame_start || frame_step) begin
        sym_write_addr <= {load_bank, frame_start ? 8'd0 : count[8:1]};
        sym_wdata      <= {2'b00, sym_data, 2'b00, sym_data};
        sym_wmask      <= (frame_start || !count[0]) ? 16'h003f : 16'h3f00;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(frame_start && bank_full[load_bank]))
        else $error("lvd_sym_in: frame started in a full bank");
      assert (!(release_bank && !bank_full[release_index]))
        else $error("lvd_sym_in: release of an empty bank");
    end
  end

endmodule
