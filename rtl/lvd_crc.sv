module lvd_crc (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        start_output,
  input  logic [4:0]  start_rank,
  input  logic [8:0]  start_last,
  output logic        busy,

  output logic [4:0]  owner,
  input  logic [4:0]  owner_parent,
  input  logic [8:0]  owner_last,

  output logic        cand_read,
  output logic [8:0]  cand_read_addr,
  input  logic [31:0] cand_rdata,

  input  logic        go,
  output logic        bit_issue,
  output logic        bit_valid,
  output logic        bit_value,
  output logic        bit_last,

  output logic        done,
  output logic        pass
);

  logic        output_mode;
  logic        issuing;
  logic [8:0]  next_addr;
  logic [8:0]  last_addr;
  logic        issue;
  logic        issue_last;
  logic [4:0]  read_owner;
  logic        read_last;
  logic        data_valid;
  logic [4:0]  data_owner;
  logic        data_last;
  logic        word_valid;
  logic [4:0]  word_owner;
  logic        word_last;
  logic [31:0] word;
  logic        candidate_bit;
  logic        feedback;
  logic [15:0] crc;
  logic [15:0] next_crc;

  // address issue, following the ancestors upward
  // the owner changes to its parent after the owner's last address
  assign issue      = issuing & (~output_mode | go);
  assign issue_last = next_addr == last_addr;
  assign bit_issue  = issue & output_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      output_mode    <= 1'b0;
      issuing        <= 1'b0;
      next_addr      <= '0;
      last_addr      <= '0;
      owner          <= '0;
      cand_read      <= 1'b0;
      cand_read_addr <= '0;
      read_owner     <= '0;
      read_last      <= 1'b0;
    end else begin
      if (start) begin
        busy        <= 1'b1;
        output_mode <= start_output;
        issuing     <= 1'b1;
        next_addr   <= '0;
        last_addr   <= start_last;
        owner       <= start_rank;
      end else if (issue) begin
        issuing   <= ~issue_last;
        next_addr <= next_addr + 9'd1;
        if (next_addr == owner_last) begin
          owner <= owner_parent;
        end
      end else if (word_valid && word_last) begin
        busy <= 1'b0;
      end
      cand_read <= issue;
      if (issue) begin
        cand_read_addr <= next_addr;
        read_owner     <= owner;
        read_last      <= issue_last;
      end
    end
  end

  // read data pipeline, capture at the macro outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_owner <= '0;
      data_last  <= 1'b0;
      word_valid <= 1'b0;
      word_owner <= '0;
      word_last  <= 1'b0;
    end else begin
      data_valid <= cand_read;
      data_owner <= read_owner;
      data_last  <= read_last;
      word_valid <= data_valid;
      word_owner <= data_owner;
      word_last  <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      word <= cand_rdata;
    end
  end

  assign candidate_bit = word[word_owner];

  // crc-16, x^16 + x^12 + x^5 + 1, preset to ones
  assign feedback = crc[15] ^ candidate_bit;
  assign next_crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc  <= 16'hffff;
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      if (start) begin
        crc <= 16'hffff;
      end else if (word_valid) begin
        crc <= next_crc;
      end
      done <= word_valid & word_last & ~output_mode;
      if (word_valid && word_last) begin
        pass <= next_crc == 16'd0;
      end
    end
  end

  assign bit_valid = word_valid & output_mode;
  assign bit_value = candidate_bit;
  assign bit_last  = word_last;

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && busy))
        else $error("lvd_crc: start while a read back is running");
      assert (!(issue && next_addr > owner_last))
        else $error("lvd_crc: read of address %0d beyond the last one of rank %0d", next_addr, owner);
    end
  end

endmodule
