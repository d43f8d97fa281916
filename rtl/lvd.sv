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

  logic            core_rst_n;
  logic [4:0]      cfg_list_size_m1;
  logic [8:0]      cfg_frame_len_m1;
  logic            cfg_ready;
  logic            count_frame;
  logic            count_pass;

  logic            sym_write;
  logic [8:0]      sym_write_addr;
  logic [15:0]     sym_wdata;
  logic [15:0]     sym_wmask;
  logic            sym_read;
  logic [8:0]      sym_read_addr;
  logic [15:0]     sym_rdata;
  logic            release_bank;
  logic            release_index;
  logic [1:0]      bank_full;
  logic [1:0][8:0] bank_len_m1;
  logic [1:0][4:0] bank_list_m1;

  logic            bm_request;
  logic            bm_request_bank;
  logic [8:0]      bm_request_addr;
  logic            bm_request_walk;
  logic            bm_valid;
  logic            bm_walk;
  logic [15:0]     bm;

  logic            acs_clear;
  logic            acs_step;
  logic            acs_force;
  logic [511:0]    metrics;
  logic [7:0]      met_command;
  logic            met_write;
  logic [8:0]      met_addr;
  logic [7:0]      row_valid;
  logic [511:0]    row_data;

  logic            walk_start;
  logic [8:0]      walk_start_addr;
  logic [5:0]      walk_start_state;
  logic [11:0]     walk_start_excess;
  logic [4:0]      walk_start_rank;
  logic            walk_abort;
  logic            walk_busy;
  logic            walk_met_read;
  logic [7:0]      walk_met_banks;
  logic [8:0]      walk_met_addr;
  logic            walk_sym_request;
  logic [8:0]      walk_sym_addr;

  logic            cand_write;
  logic [8:0]      cand_write_addr;
  logic [31:0]     cand_wdata;
  logic [31:0]     cand_wmask;
  logic            cand_read;
  logic [8:0]      cand_read_addr;
  logic [31:0]     cand_rdata;
  logic            write_idle;

  logic            stack_clear;
  logic            stack_insert;
  logic [31:0]     stack_entry;
  logic            stack_pop;
  logic [31:0]     stack_top;
  logic            stack_empty;

  logic            table_write;
  logic [4:0]      table_rank;
  logic [4:0]      table_parent;
  logic [8:0]      table_last;
  logic [4:0]      owner;
  logic [4:0]      owner_parent;
  logic [8:0]      owner_last;

  logic            read_start;
  logic            read_output;
  logic [4:0]      read_rank;
  logic [8:0]      read_last;
  logic            read_busy;
  logic            crc_done;
  logic            crc_pass;
  logic            go;
  logic            bit_issue;
  logic            bit_valid;
  logic            bit_value;
  logic            bit_last;

  logic            out_start;
  logic [4:0]      out_rank;
  logic            out_pass;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets and configuration
  lvd_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_rst_n)
  );

  lvd_ring u_ring (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .cfg_list_size_m1 (cfg_list_size_m1),
    .cfg_frame_len_m1 (cfg_frame_len_m1),
    .cfg_ready        (cfg_ready),
    .count_frame      (count_frame),
    .count_pass       (count_pass),
    .count_candidate  (crc_done),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update)
  );

  // symbol banks
  lvd_sym_in u_sym_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_first        (sym_first),
    .sym_data         (sym_data),
    .cfg_list_size_m1 (cfg_list_size_m1),
    .cfg_frame_len_m1 (cfg_frame_len_m1),
    .cfg_ready        (cfg_ready),
    .sym_write        (sym_write),
    .sym_write_addr   (sym_write_addr),
    .sym_wdata        (sym_wdata),
    .sym_wmask        (sym_wmask),
    .release_bank     (release_bank),
    .release_index    (release_index),
    .bank_full        (bank_full),
    .bank_len_m1      (bank_len_m1),
    .bank_list_m1     (bank_list_m1)
  );

  lvd_sram_sym u_sym_ram (
    .clk        (clk),
    .write      (sym_write),
    .write_addr (sym_write_addr),
    .wdata      (sym_wdata),
    .wmask      (sym_wmask),
    .read       (sym_read),
    .read_addr  (sym_read_addr),
    .rdata      (sym_rdata)
  );

  lvd_bmu u_bmu (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (bm_request),
    .request_bank  (bm_request_bank),
    .request_addr  (bm_request_addr),
    .request_walk  (bm_request_walk),
    .sym_read      (sym_read),
    .sym_read_addr (sym_read_addr),
    .sym_rdata     (sym_rdata),
    .bm_valid      (bm_valid),
    .bm_walk       (bm_walk),
    .bm            (bm)
  );

  // forward pass and metric store
  lvd_acs_array u_acs (
    .clk        (clk),
    .scan_en    (scan_en),
    .clear      (acs_clear),
    .step       (acs_step),
    .force_zero (acs_force),
    .bm         (bm),
    .metrics    (metrics)
  );

  for (genvar i = 0; i < 8; i++) begin : u_met_ram
    lvd_met_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .command       (met_command[i]),
      .command_write (met_write),
      .command_addr  (met_addr),
      .write_data    (metrics[64*i +: 64]),
      .row_valid     (row_valid[i]),
      .row_data      (row_data[64*i +: 64])
    );
  end

  // backward search
  lvd_walk u_walk (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (walk_start),
    .start_addr       (walk_start_addr),
    .start_state      (walk_start_state),
    .start_excess     (walk_start_excess),
    .start_rank       (walk_start_rank),
    .abort            (walk_abort),
    .busy             (walk_busy),
    .met_read         (walk_met_read),
    .met_read_addr    (walk_met_addr),
    .met_read_banks   (walk_met_banks),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .sym_request      (walk_sym_request),
    .sym_request_addr (walk_sym_addr),
    .bm_valid         (bm_valid & bm_walk),
    .bm               (bm),
    .cand_write       (cand_write),
    .cand_write_addr  (cand_write_addr),
    .cand_wdata       (cand_wdata),
    .cand_wmask       (cand_wmask),
    .stack_insert     (stack_insert),
    .stack_entry      (stack_entry)
  );

  lvd_stack #(
    .STACK_DEPTH (STACK_DEPTH)
  ) u_stack (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .clear        (stack_clear),
    .insert       (stack_insert),
    .insert_entry (stack_entry),
    .pop          (stack_pop),
    .top_entry    (stack_top),
    .empty        (stack_empty),
    .scan_en      (scan_en)
  );

  lvd_cand_table u_cand_table (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (table_write),
    .write_rank   (table_rank),
    .write_parent (table_parent),
    .write_last   (table_last),
    .read_rank    (owner),
    .read_parent  (owner_parent),
    .read_last    (owner_last)
  );

  lvd_sram_cand u_cand_ram (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .write      (cand_write),
    .write_addr (cand_write_addr),
    .wdata      (cand_wdata),
    .wmask      (cand_wmask),
    .read       (cand_read),
    .read_addr  (cand_read_addr),
    .rdata      (cand_rdata),
    .write_idle (write_idle)
  );

  // read back, crc and output
  lvd_crc u_crc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (read_start),
    .start_output   (read_output),
    .start_rank     (read_rank),
    .start_last     (read_last),
    .busy           (read_busy),
    .owner          (owner),
    .owner_parent   (owner_parent),
    .owner_last     (owner_last),
    .cand_read      (cand_read),
    .cand_read_addr (cand_read_addr),
    .cand_rdata     (cand_rdata),
    .go             (go),
    .bit_issue      (bit_issue),
    .bit_valid      (bit_valid),
    .bit_value      (bit_value),
    .bit_last       (bit_last),
    .done           (crc_done),
    .pass           (crc_pass)
  );

  lvd_out u_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start         (out_start),
    .start_rank    (out_rank),
    .start_pass    (out_pass),
    .go            (go),
    .bit_issue     (bit_issue),
    .bit_valid     (bit_valid),
    .bit_value     (bit_value),
    .bit_last      (bit_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .count_frame   (count_frame),
    .count_pass    (count_pass)
  );

  // frame and list sequencer
  lvd_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bank_full         (bank_full),
    .bank_len_m1       (bank_len_m1),
    .bank_list_m1      (bank_list_m1),
    .release_bank      (release_bank),
    .release_index     (release_index),
    .bm_request        (bm_request),
    .bm_request_bank   (bm_request_bank),
    .bm_request_addr   (bm_request_addr),
    .bm_request_walk   (bm_request_walk),
    .bm_valid          (bm_valid),
    .bm_walk           (bm_walk),
    .acs_clear         (acs_clear),
    .acs_step          (acs_step),
    .acs_force         (acs_force),
    .met_command       (met_command),
    .met_write         (met_write),
    .met_addr          (met_addr),
    .walk_start        (walk_start),
    .walk_start_addr   (walk_start_addr),
    .walk_start_state  (walk_start_state),
    .walk_start_excess (walk_start_excess),
    .walk_start_rank   (walk_start_rank),
    .walk_abort        (walk_abort),
    .walk_busy         (walk_busy),
    .walk_met_read     (walk_met_read),
    .walk_met_banks    (walk_met_banks),
    .walk_met_addr     (walk_met_addr),
    .walk_sym_request  (walk_sym_request),
    .walk_sym_addr     (walk_sym_addr),
    .write_idle        (write_idle),
    .stack_clear       (stack_clear),
    .stack_pop         (stack_pop),
    .stack_top         (stack_top),
    .stack_empty       (stack_empty),
    .table_write       (table_write),
    .table_rank        (table_rank),
    .table_parent      (table_parent),
    .table_last        (table_last),
    .read_start        (read_start),
    .read_output       (read_output),
    .read_rank         (read_rank),
    .read_last         (read_last),
    .read_busy         (read_busy),
    .crc_done          (crc_done),
    .crc_pass          (crc_pass),
    .out_start         (out_start),
    .out_rank          (out_rank),
    .out_pass          (out_pass)
  );

endmodule
