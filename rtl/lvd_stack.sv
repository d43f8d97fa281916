module lvd_stack #(
  parameter int STACK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        insert,
  input  logic [31:0] insert_entry,
  input  logic        pop,
  output logic [31:0] top_entry,
  output logic        empty,
  input  logic        scan_en
);

  logic [31:0]            slot_entry [STACK_DEPTH];
  logic [STACK_DEPTH-1:0] slot_valid;
  logic [STACK_DEPTH-1:0] slot_worse;
  logic [STACK_DEPTH-1:0] slot_shift;
  logic [STACK_DEPTH-1:0] slot_load;

  // compare the new score with every slot
  // an empty slot counts as worse, and an equal score stays ahead of the new entry
  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_compare
    assign slot_worse[i] = !slot_valid[i] || (slot_entry[i][31:20] > insert_entry[31:20]);
  end

  // occupancy
  // the valid slots always form an unbroken run from slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      empty      <= 1'b1;
    end else if (clear) begin
      slot_valid <= '0;
      empty      <= 1'b1;
    end else if (insert) begin
      slot_valid <= {slot_valid[STACK_DEPTH-2:0], 1'b1};
      empty      <= 1'b0;
    end else if (pop) begin
      slot_valid <= {1'b0, slot_valid[STACK_DEPTH-1:1]};
      empty      <= !slot_valid[1];
    end
  end

  // an insert moves every worse slot down by one
  assign slot_shift = insert ? slot_worse : '0;

  // slots
  // the compare result selects last, as it arrives last
  for (genvar i = 0; i < STACK_DEPTH; i++) begin : g_slot
    logic [31:0] next_entry;
    logic        gated_clk;
    logic [31:0] entry;

    if (i == 0) begin : g_first
      assign slot_load[i] = pop || slot_shift[i];
      assign next_entry   = pop ? slot_entry[i+1] : insert_entry;
    end else if (i == STACK_DEPTH - 1) begin : g_last
      // a pop empties the last slot and leaves its contents unread
      assign slot_load[i] = slot_shift[i];
      assign next_entry   = slot_shift[i-1] ? slot_entry[i-1] : insert_entry;
    end else begin : g_middle
      assign slot_load[i] = pop || slot_shift[i];
      assign next_entry   = slot_shift[i-1] ? slot_entry[i-1] : (pop ? slot_entry[i+1] : insert_entry);
    end

    lvd_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // contents of an empty slot are never read, so they need no reset
    always_ff @(posedge gated_clk) begin
      entry <= next_entry;
    end

    assign slot_entry[i] = entry;
  end

  assign top_entry = slot_entry[0];

  // the walk pops only when it starts and inserts only while it runs
  always @(posedge clk) begin
    assert (!(insert && pop))
      else $error("lvd_stack: insert and pop in one cycle");
  end

endmodule
