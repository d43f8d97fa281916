module lvd_out (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic [4:0] start_rank,
  input  logic       start_pass,

  output logic       go,
  input  logic       bit_issue,
  input  logic       bit_valid,
  input  logic       bit_value,
  input  logic       bit_last,

  output logic [7:0] m_axis_tdata,
  output logic       m_axis_tvalid,
  input  logic       m_axis_tready,
  output logic       m_axis_tlast,
  output logic [6:0] m_axis_tuser,

  output logic       count_frame,
  output logic       count_pass
);

  logic [4:0]  frame_rank;
  logic        frame_pass;
  logic        first_pending;
  logic [2:0]  issue_count;
  logic [1:0]  open_bytes;
  logic [7:0]  byte_data;
  logic [2:0]  bit_count;
  logic [7:0]  filled;
  logic        push;
  logic [15:0] push_beat;
  logic        pop;
  logic        tail_valid;
  logic [15:0] tail_beat;
  logic [15:0] head_beat;
  logic [2:0]  held;

  // read credit
  // a byte's first read is issued only when a place in the buffer is free for it
  assign held = {2'd0, m_axis_tvalid} + {2'd0, tail_valid} + {1'b0, open_bytes};
  assign go   = (issue_count != 3'd0) | (held < 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
      open_bytes  <= '0;
    end else begin
      if (start) begin
        issue_count <= '0;
      end else if (bit_issue) begin
        issue_count <= issue_count + 3'd1;
      end
      open_bytes <= open_bytes + {1'b0, bit_issue & (issue_count == 3'd0)} - {1'b0, push};
    end
  end

  // byte packing, first bit in bit 7
  assign filled    = byte_data | ({bit_value, 7'd0} >> bit_count);
  assign push      = bit_valid & (bit_last | (bit_count == 3'd7));
  assign push_beat = {first_pending, frame_rank, frame_pass, bit_last, filled};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_rank    <= '0;
      frame_pass    <= 1'b0;
      first_pending <= 1'b0;
      byte_data     <= '0;
      bit_count     <= '0;
    end else begin
      if (start) begin
        frame_rank    <= start_rank;
        frame_pass    <= start_pass;
        first_pending <= 1'b1;
      end else if (push) begin
        first_pending <= 1'b0;
      end
      if (start || push) begin
        byte_data <= '0;
        bit_count <= '0;
      end else if (bit_valid) begin
        byte_data <= filled;
        bit_count <= bit_count + 3'd1;
      end
    end
  end

  // two-place buffer, the head drives the port
  assign pop = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      head_beat     <= '0;
      tail_valid    <= 1'b0;
      tail_beat     <= '0;
    end else begin
      if (push && (!m_axis_tvalid || (pop && !tail_valid))) begin
        m_axis_tvalid <= 1'b1;
        head_beat     <= push_beat;
      end else if (pop) begin
        m_axis_tvalid <= tail_valid;
        head_beat     <= tail_beat;
      end
      if (push && m_axis_tvalid && !(pop && !tail_valid)) begin
        tail_valid <= 1'b1;
        tail_beat  <= push_beat;
      end else if (pop) begin
        tail_valid <= 1'b0;
      end
    end
  end

  assign m_axis_tdata = head_beat[7:0];
  assign m_axis_tlast = head_beat[8];
  assign m_axis_tuser = head_beat[15:9];

  // frame counters, one cycle after the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_frame <= 1'b0;
      count_pass  <= 1'b0;
    end else begin
      count_frame <= pop & m_axis_tlast;
      count_pass  <= pop & m_axis_tlast & m_axis_tuser[0];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && m_axis_tvalid && tail_valid && !pop))
        else $error("lvd_out: byte pushed into a full buffer");
    end
  end

endmodule
