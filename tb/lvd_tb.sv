`timescale 1ns / 1ps

module lvd_tb;

  localparam int CASE_WORDS = 65536;
  localparam int VECTOR_WORDS = 262144;
  localparam int MAX_FRAMES = 1024;
  localparam int MAX_ITEMS = 4096;
  localparam int MAX_CASE_FRAMES = 256;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_PHASE = 13.3;
  localparam int COUNTER_DELAY = 8;
  localparam int READY_LIMIT = 20;
  localparam logic [13:0] DEFAULT_SETTING = {9'd511, 5'd7};
  localparam logic [63:0] DEFAULT_RING = {50'd0, DEFAULT_SETTING};
  localparam longint IDLE_LIMIT = 100000;
  localparam int ERROR_LIMIT = 10;

  typedef enum int {
    ITEM_FRAME,
    ITEM_PARTIAL,
    ITEM_STRAY,
    ITEM_SETTING
  } item_kind_t;

  typedef struct {
    item_kind_t kind;
    int serial;
    int frame;
    int steps;
    logic [13:0] setting;
  } item_t;

  // clocks
  real clk_period = 8.695;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Inputs change a fifth of a period after the rising edge and outputs are sampled on the falling edge.
  // In a Verilator build a design flop sees an input that the bench assigns at the same rising edge,
  // even with a non-blocking assignment, so nothing is driven on the edge itself.
  localparam real RING_DRIVE = RING_PERIOD / 5.0;

  function automatic real clk_drive();
    return clk_period / 5.0;
  endfunction

  task automatic clk_settle();
    @(posedge clk);
    #(clk_drive());
  endtask

  task automatic ring_settle();
    @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  // design
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic sym_valid = 1'b0;
  logic sym_ready;
  logic sym_first = 1'b0;
  logic [5:0] sym_data = 6'd0;
  logic [7:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [6:0] m_axis_tuser;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [4:0] scan_in = 5'd0;
  logic [4:0] scan_out;

  lvd dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_first(sym_first),
    .sym_data(sym_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_directory = "tests/cases";
  int seed = 1;
  int gap_percent = 0;
  int stall_percent = 0;
  longint cycle_limit = 300000;
  bit short_length_code = 1'b0;
  // the ring's reset synchronizer ignores the first two ring_clk edges after the release
  int first_access = 3;

  // errors
  longint cycle = 0;
  longint last_progress = 0;
  int errors = 0;

  bit stopped = 1'b0;

  // $finish ends the run at the end of the time step, so later messages of that step are dropped
  function automatic void stop(input string verdict);
    $display("%s", verdict);
    stopped = 1'b1;
    $finish;
  endfunction

  function automatic void note(input string message);
    if (!stopped) $display("%s", message);
  endfunction

  function automatic void fail(input string message);
    if (stopped) return;
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) stop($sformatf("BENCH FAIL: %0d errors, stopped", errors));
  endfunction

  function automatic void fatal(input string message);
    if (stopped) return;
    errors++;
    $display("ERROR %t cycle %0d: %s", $realtime, cycle, message);
    stop($sformatf("BENCH FAIL: %0d errors", errors));
  endfunction

  // vectors
  logic [31:0] case_words [CASE_WORDS];
  logic [31:0] vectors [VECTOR_WORDS];
  int vector_count = 0;
  int frame_count = 0;
  string frame_case [MAX_FRAMES];
  int frame_number [MAX_FRAMES];
  int frame_length [MAX_FRAMES];
  int frame_list [MAX_FRAMES];
  bit frame_pass [MAX_FRAMES];
  int frame_symbols [MAX_FRAMES];
  int frame_beats [MAX_FRAMES];
  int frame_beat_base [MAX_FRAMES];
  int frame_candidates [MAX_FRAMES];

  function automatic string frame_name(input int frame);
    return $sformatf("%s frame %0d", frame_case[frame], frame_number[frame]);
  endfunction

  function automatic logic [31:0] case_word(input int position, input string path);
    if (position >= CASE_WORDS) fatal($sformatf("%s is longer than the bench reads", path));
    return case_words[position];
  endfunction

  task automatic load_case(input string name, output int first, output int count);
    string path;
    int position;
    int frames;
    logic [31:0] header;
    logic [31:0] word;
    int length;
    int beats;
    path = {case_directory, "/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_words[i] = '1;
    $readmemh(path, case_words);

    // frame count
    frames = int'(case_words[0]);
    if (case_words[0] == '1 || frames < 1 || frames > MAX_CASE_FRAMES) fatal($sformatf("%s is missing or holds no frame count", path));
    if (frame_count + frames > MAX_FRAMES) fatal($sformatf("%s: too many frames for the bench", path));
    first = frame_count;
    count = frames;
    position = 1;

    // frames
    for (int number = 0; number < frames; number++) begin
      int frame;
      frame = frame_count;
      header = case_word(position, path);
      length = int'(header[31:16]);
      frame_case[frame] = name;
      frame_number[frame] = number;
      frame_length[frame] = length;
      frame_list[frame] = int'(header[15:8]) + 1;
      frame_pass[frame] = header[0];
      if (length < 24 || length > 512 || frame_list[frame] > 32) fatal($sformatf("%s: header %h out of range", frame_name(frame), header));
      position++;

      // symbols
      if (vector_count + length + 64 > VECTOR_WORDS) fatal($sformatf("%s: vectors exceed the bench's memory", path));
      frame_symbols[frame] = vector_count;
      for (int step = 0; step < length; step++) begin
        word = case_word(position, path);
        if (word[31:6] != 0) fatal($sformatf("%s: symbol word %h of step %0d", frame_name(frame), word, step + 1));
        vectors[vector_count] = word;
        vector_count++;
        position++;
      end

      // beats
      beats = int'(case_word(position, path));
      position++;
      if (beats != (length - 22 + 7) / 8) fatal($sformatf("%s: %0d beats for L %0d", frame_name(frame), beats, length));
      frame_beats[frame] = beats;
      frame_beat_base[frame] = vector_count;
      for (int beat = 0; beat < beats; beat++) begin
        word = case_word(position, path);
        if (word[31:16] != 0 || word[15] != (beat == 0) || word[8] != (beat == beats - 1) || word[9] != header[0] || (!header[0] && word[14:10] != 0))
          fatal($sformatf("%s: beat word %h of beat %0d", frame_name(frame), word, beat));
        vectors[vector_count] = word;
        vector_count++;
        position++;
      end

      // candidates
      frame_candidates[frame] = int'(case_word(position, path));
      position++;
      if (frame_candidates[frame] < 1 || frame_candidates[frame] > frame_list[frame]) fatal($sformatf("%s: %0d candidates", frame_name(frame), frame_candidates[frame]));
      frame_count++;
    end
    if (case_word(position, path) != '1) fatal($sformatf("%s: words after the last frame", path));
    note($sformatf("case %s: %0d frames", name, frames));
  endtask

  function automatic logic [13:0] frame_code(input int frame);
    logic [8:0] length_code;
    logic [4:0] list_code;
    length_code = 9'(frame_length[frame] - 1);
    list_code = 5'(frame_list[frame] - 1);

    // the ring test writes lengths below 24 for frames of 24 steps, which the core takes as 24
    if (short_length_code && frame_length[frame] == 24) length_code = 9'd9;
    return {length_code, list_code};
  endfunction

  function automatic bit setting_matches(input logic [13:0] read, input logic [13:0] written);
    if (read == written) return 1'b1;
    return written[13:5] < 9'd23 && read == {9'd23, written[4:0]};
  endfunction

  // items for the source
  item_t play_queue [$];
  int item_serial = 0;
  int serial_frame [MAX_ITEMS];

  function automatic item_t frame_item(input int frame, input int steps);
    item_t item;
    item.kind = steps == frame_length[frame] ? ITEM_FRAME : ITEM_PARTIAL;
    item.serial = item_serial;
    item.frame = frame;
    item.steps = steps;
    item.setting = frame_code(frame);
    serial_frame[item_serial] = frame;
    item_serial++;
    return item;
  endfunction

  function automatic item_t stray_item();
    item_t item;
    item.kind = ITEM_STRAY;
    item.serial = -1;
    item.frame = -1;
    item.steps = 1;
    item.setting = '0;
    return item;
  endfunction

  function automatic item_t setting_item(input logic [13:0] setting);
    item_t item;
    item.kind = ITEM_SETTING;
    item.serial = -1;
    item.frame = -1;
    item.steps = 0;
    item.setting = setting;
    return item;
  endfunction

  function automatic int queue_frame(input int frame);
    item_t item;
    item = frame_item(frame, frame_length[frame]);
    play_queue.push_back(item);
    return item.serial;
  endfunction

  function automatic void queue_case(input int first, input int count);
    for (int frame = first; frame < first + count; frame++) void'(queue_frame(frame));
  endfunction

  // bookkeeping
  logic [13:0] ring_setting = DEFAULT_SETTING;
  logic [13:0] core_setting = DEFAULT_SETTING;
  realtime update_time = -1.0e6;
  bit ring_busy = 1'b0;
  bit source_abort = 1'b0;
  bit source_busy = 1'b0;
  int source_serial = -1;
  int source_step = 0;
  int loaded_serial = -1;
  int expected [$];
  int beat = 0;
  logic [6:0] frame_user = '0;
  int frames_loaded = 0;
  int strays_taken = 0;
  int updates = 0;
  int updates_in_flight = 0;
  int most_awaited = 0;
  int partials_taken = 0;
  int frames_emitted = 0;
  int frames_checked = 0;
  int beats_checked = 0;
  int count_frames = 0;
  int count_passed = 0;
  int count_candidates = 0;
  int loaded_candidates = 0;
  realtime emit_time [$];
  int emit_frames [$];
  int emit_passed [$];
  int emit_candidates [$];
  realtime load_time [$];
  int load_candidates [$];
  realtime last_tlast_time = 0.0;
  longint last_tlast_cycle = -1;
  longint longest_interval = 0;
  int intervals = 0;

  function automatic void clear_counts(input realtime now);
    count_frames = 0;
    count_passed = 0;
    count_candidates = 0;
    loaded_candidates = 0;
    emit_time.delete();
    emit_frames.delete();
    emit_passed.delete();
    emit_candidates.delete();
    load_time.delete();
    load_candidates.delete();
    emit_time.push_back(now);
    emit_frames.push_back(0);
    emit_passed.push_back(0);
    emit_candidates.push_back(0);
    load_time.push_back(now);
    load_candidates.push_back(0);
  endfunction

  // source
  function automatic logic [5:0] random_symbol();
    return 6'($urandom());
  endfunction

  task automatic drive_idle();
    sym_valid = 1'b0;
    sym_first = 1'($urandom());
    sym_data = random_symbol();
  endtask

  task automatic gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      int length;
      length = $urandom_range(4, 1);
      drive_idle();
      repeat (length) clk_settle();
    end
  endtask

  // drives a step and waits for its transfer; returns just after the edge of the transfer
  task automatic offer(input logic first, input logic [5:0] data, output bit taken);
    logic ready;
    sym_valid = 1'b1;
    sym_first = first;
    sym_data = data;
    taken = 1'b0;
    forever begin
      @(negedge clk);
      ready = sym_ready;
      clk_settle();
      if (source_abort) return;
      if (ready === 1'b1) begin
        taken = 1'b1;
        last_progress = cycle;
        return;
      end
    end
  endtask

  task automatic ring_write(input logic [13:0] setting);
    logic [63:0] word;
    logic [63:0] unused;
    logic seen;
    word = {$urandom(), $urandom()};
    word[15:0] = {2'b11, setting};
    ring_acquire();
    ring_transfer(word, unused);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, seen);
    update_time = $realtime - RING_DRIVE;
    ring_setting = setting;
    core_setting = setting;
    updates++;
    if (expected.size() > 0) updates_in_flight++;
    ring_release();
  endtask

  task automatic send_frame(input item_t item);
    bit taken;

    // configuration
    if (core_setting != item.setting) begin
      drive_idle();
      ring_write(item.setting);
      clk_settle();
    end
    while ($realtime < update_time + 5.0 * clk_period + clk_drive() - 0.001) begin
      drive_idle();
      clk_settle();
    end

    // steps
    source_serial = item.serial;
    source_step = 0;
    for (int step = 1; step <= item.steps; step++) begin
      if (step > 1) gap();
      offer(step == 1, vectors[frame_symbols[item.frame] + step - 1][5:0], taken);
      if (!taken) return;
      source_step = step;
    end

    // frame complete
    if (item.kind == ITEM_PARTIAL) partials_taken++;
    if (item.kind == ITEM_FRAME) begin
      expected.push_back(item.serial);
      if (expected.size() > most_awaited) most_awaited = expected.size();
      loaded_serial = item.serial;
      frames_loaded++;
      loaded_candidates += frame_candidates[item.frame];
      load_time.push_back($realtime - clk_drive());
      load_candidates.push_back(loaded_candidates);
    end
  endtask

  task automatic run_item(input item_t item);
    bit taken;
    case (item.kind)
      ITEM_SETTING: begin
        drive_idle();
        ring_write(item.setting);
        clk_settle();
      end
      ITEM_STRAY: begin
        gap();
        offer(1'b0, random_symbol(), taken);
        if (taken) strays_taken++;
      end
      default: begin
        gap();
        send_frame(item);
      end
    endcase
  endtask

  initial begin : source
    item_t item;
    forever begin
      if (play_queue.size() > 0 && !source_abort) begin
        item = play_queue.pop_front();
        source_busy = 1'b1;
        run_item(item);
        source_busy = 1'b0;
      end else begin
        drive_idle();
        clk_settle();
      end
    end
  end

  // sink
  always @(posedge clk) begin
    #(clk_drive());
    if (stall_percent > 0) m_axis_tready = $urandom_range(99) >= stall_percent;
    else m_axis_tready = 1'b1;
  end

  // output checker
  task automatic check_beat();
    int serial;
    int frame;
    logic [15:0] want;
    logic [15:0] got;
    last_progress = cycle;
    if (expected.size() == 0) begin
      fail($sformatf("beat with no frame expected: tdata %02h tuser %02h tlast %0d", m_axis_tdata, m_axis_tuser, m_axis_tlast));
      return;
    end
    serial = expected[0];
    frame = serial_frame[serial];
    want = vectors[frame_beat_base[frame] + beat][15:0];
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (got !== want)
      fail($sformatf("%s (item %0d) beat %0d: expected tdata %02h tuser %02h tlast %0d, got tdata %02h tuser %02h tlast %0d",
                     frame_name(frame), serial, beat, want[7:0], want[15:9], want[8], got[7:0], got[15:9], got[8]));

    // fields that the stream rules fix
    if (m_axis_tuser[6] !== (beat == 0)) fail($sformatf("%s beat %0d: first-beat flag %0d", frame_name(frame), beat, m_axis_tuser[6]));
    if (beat == 0) frame_user = m_axis_tuser;
    else if (m_axis_tuser[5:0] !== frame_user[5:0]) fail($sformatf("%s beat %0d: tuser %02h differs from the first beat's %02h", frame_name(frame), beat, m_axis_tuser, frame_user));
    if (!m_axis_tuser[0] && m_axis_tuser[5:1] != 0) fail($sformatf("%s beat %0d: rank %0d with the pass flag low", frame_name(frame), beat, m_axis_tuser[5:1]));
    beats_checked++;
    beat++;

    // frame end
    if (beat == frame_beats[frame]) begin
      void'(expected.pop_front());
      beat = 0;
      frames_checked++;
      frames_emitted++;
      count_frames++;
      count_passed += frame_pass[frame];
      count_candidates += frame_candidates[frame];
      emit_time.push_back($realtime + clk_period / 2.0);
      emit_frames.push_back(count_frames);
      emit_passed.push_back(count_passed);
      emit_candidates.push_back(count_candidates);
      if (last_tlast_cycle >= 0) begin
        intervals++;
        if (cycle - last_tlast_cycle > longest_interval) longest_interval = cycle - last_tlast_cycle;
      end
      last_tlast_cycle = cycle;
      last_tlast_time = $realtime + clk_period / 2.0;
    end
  endtask

  bit held = 1'b0;
  logic [15:0] held_beat = '0;

  always @(posedge clk) cycle <= cycle + 1;

  // the values on a falling edge are those that the next rising edge takes
  always @(negedge clk) begin

    // core reset
    if (rst_n !== 1'b1) begin
      if (sym_ready !== 1'b0) fail("sym_ready is not low during a core reset");
      if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid is not low during a core reset");
      held = 1'b0;
    end else begin

      // a beat offered stays until it is taken
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_beat))
        fail($sformatf("beat %04h withdrawn or changed before its transfer", held_beat));
      held = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) check_beat();
    end

    // watchdog
    if (cycle - last_progress > IDLE_LIMIT) fatal($sformatf("watchdog: no transfer for %0d cycles, %0d frames awaited", IDLE_LIMIT, expected.size()));
    if (cycle > cycle_limit) fatal($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
  end

  // ring
  logic [63:0] shift_model = DEFAULT_RING;
  int shift_unknown = 0;

  bit ring_reset_reported = 1'b0;

  // a mismatch is reported once, and the shift register is then unknown until 64 bits have been shifted in
  always @(negedge ring_clk) begin
    if (ring_rst_n !== 1'b1) begin
      if (ring_out !== DEFAULT_RING[0] && !ring_reset_reported) fail("ring_out is not bit 0 of the default ring during a ring reset");
      ring_reset_reported = ring_out !== DEFAULT_RING[0];
      shift_model = DEFAULT_RING;
      shift_unknown = 0;
    end else begin
      ring_reset_reported = 1'b0;
      if (shift_unknown == 0 && ring_out !== shift_model[0]) begin
        fail($sformatf("ring_out %0d, shift register bit 0 should be %0d", ring_out, shift_model[0]));
        shift_unknown = 64;
      end
      if (ring_capture === 1'b1) begin
        shift_unknown = 64;
      end else if (ring_shift === 1'b1) begin
        shift_model = {ring_in, shift_model[63:1]};
        if (shift_unknown > 0) shift_unknown--;
      end
    end
  end

  task automatic ring_acquire();
    while (ring_busy) ring_settle();
    ring_busy = 1'b1;
    ring_settle();
  endtask

  task automatic ring_idle();
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_release();
    ring_idle();
    ring_busy = 1'b0;
  endtask

  // drives the ring controls and returns just after the edge where they act, with ring_out as it was before that edge
  task automatic ring_step(input logic shift, input logic capture, input logic update, input logic data, output logic seen);
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data;
    @(negedge ring_clk);
    seen = ring_out;
    ring_settle();
  endtask

  task automatic ring_transfer(input logic [63:0] word_in, output logic [63:0] word_out);
    logic seen;
    for (int i = 0; i < 64; i++) begin
      ring_step(1'b1, 1'b0, 1'b0, word_in[i], seen);
      word_out[i] = seen;
    end
  endtask

  function automatic logic [63:0] refill_word();
    return {50'd0, ring_setting};
  endfunction

  task automatic ring_read(output logic [63:0] word, output realtime capture_time);
    logic seen;
    ring_acquire();
    ring_step(1'b0, 1'b1, 1'b0, 1'b0, seen);
    capture_time = $realtime - RING_DRIVE;
    ring_transfer(refill_word(), word);
    ring_release();
  endtask

  // counter bounds from the frames emitted and loaded before a capture
  function automatic int emitted_index(input realtime limit);
    int index;
    index = -1;
    foreach (emit_time[i]) if (emit_time[i] <= limit) index = i;
    return index;
  endfunction

  function automatic int loaded_index(input realtime limit);
    int index;
    index = -1;
    foreach (load_time[i]) if (load_time[i] <= limit) index = i;
    return index;
  endfunction

  function automatic bit counter_within(input logic [15:0] value, input int lower, input int upper);
    return 16'(value - 16'(lower)) <= 16'(upper - lower);
  endfunction

  function automatic void check_ring_word(input logic [63:0] word, input realtime capture_time, input bit cleared_allowed, input string label);
    int old_index;
    int new_index;
    int load;
    int lower [3];
    int upper [3];
    string names [3];
    logic [15:0] values [3];
    names = '{"frames", "passed_frames", "candidates"};
    values = '{word[31:16], word[47:32], word[63:48]};

    // registers
    note_ring_word(word, label);
    if (!setting_matches(word[13:0], ring_setting))
      fail($sformatf("%s: ring reads list_size %0d frame_length %0d, expected %0d and %0d", label, word[4:0], word[13:5], ring_setting[4:0], ring_setting[13:5]));
    if (word[15:14] != 2'b00) fail($sformatf("%s: ring bits 15:14 read %b", label, word[15:14]));
    if (cleared_allowed && word[63:16] == 0) return;

    // counters
    old_index = emitted_index(capture_time - COUNTER_DELAY * RING_PERIOD);
    new_index = emitted_index(capture_time);
    load = loaded_index(capture_time);
    lower[0] = old_index < 0 ? 0 : emit_frames[old_index];
    lower[1] = old_index < 0 ? 0 : emit_passed[old_index];
    lower[2] = old_index < 0 ? 0 : emit_candidates[old_index];
    upper[0] = new_index < 0 ? 0 : emit_frames[new_index];
    upper[1] = new_index < 0 ? 0 : emit_passed[new_index];
    upper[2] = load < 0 ? 0 : load_candidates[load];
    for (int i = 0; i < 3; i++)
      if (!counter_within(values[i], lower[i], upper[i]))
        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", label, names[i], values[i], lower[i], upper[i]));
  endfunction

  task automatic check_counters(input string label);
    logic [63:0] word;
    realtime capture_time;
    ring_read(word, capture_time);
    check_ring_word(word, capture_time, 1'b0, label);
  endtask

  function automatic void note_ring_word(input logic [63:0] word, input string label);
    note($sformatf("ring %s: list_size %0d frame_length %0d frames %0d passed_frames %0d candidates %0d",
                   label, word[4:0], word[13:5], word[31:16], word[47:32], word[63:48]));
  endfunction

  // resets
  task automatic power_up(input bit ring_held);
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clear_counts($realtime);
    repeat (5) ring_settle();
    if (!ring_held) ring_rst_n = 1'b1;
    repeat (3) clk_settle();
    rst_n = 1'b1;
    last_progress = cycle;

    // the ring reset scenario checks accesses right after a reset; the others leave the ring a few cycles
    repeat (4) ring_settle();
  endtask

  // asserts the core reset, stops the source and queues the items offered after the reset
  task automatic core_reset_assert(input item_t resume [$]);
    rst_n = 1'b0;
    source_abort = 1'b1;
    play_queue.delete();
    expected.delete();
    beat = 0;
    core_setting = ring_setting;
    clear_counts($realtime);
    while (source_busy) clk_settle();
    source_abort = 1'b0;
    foreach (resume[i]) play_queue.push_back(resume[i]);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    clear_counts($realtime);
    last_progress = cycle;
  endtask

  // asserts the core reset for a number of ring_clk periods, queues the items offered from then on, and releases it
  task automatic core_reset(input item_t resume [$], input int hold);
    realtime asserted;
    note($sformatf("core reset while item %0d has taken %0d steps, %0d frames await output, the oldest at beat %0d",
                   source_serial, source_step, expected.size(), beat));
    asserted = $realtime;
    core_reset_assert(resume);
    while ($realtime < asserted + hold * RING_PERIOD) clk_settle();
    core_reset_release();
    note($sformatf("core reset %t to %t", asserted, $realtime));
  endtask

  // asserts both resets for five ring_clk periods and releases the core's a delay after the ring's
  task automatic both_resets(input realtime delay);
    item_t none [$];
    ring_acquire();
    ring_rst_n = 1'b0;
    ring_setting = DEFAULT_SETTING;
    core_reset_assert(none);
    repeat (5) ring_settle();
    ring_rst_n = 1'b1;
    #(delay);
    core_reset_release();
    ring_release();
  endtask

  // offers a stray step, which a configured core accepts and discards
  task automatic expect_ready(input int limit, input string label);
    int taken;
    taken = strays_taken;
    play_queue.push_back(stray_item());
    repeat (limit) begin
      ring_settle();
      if (strays_taken > taken) return;
    end
    fail($sformatf("%s: no step accepted within %0d ring_clk cycles", label, limit));
  endtask

  // asserts the ring reset, drives controls that it must ignore, and releases it; the caller holds the ring
  task automatic ring_reset_pulse();
    logic seen;
    realtime asserted;
    #2.1;
    ring_rst_n = 1'b0;
    asserted = $realtime;
    ring_setting = DEFAULT_SETTING;
    ring_step(1'b1, 1'b0, 1'b1, 1'b1, seen);
    ring_step(1'b1, 1'b0, 1'b0, 1'b1, seen);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, seen);
    ring_step(1'b0, 1'b1, 1'b0, 1'b0, seen);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, seen);
    ring_idle();
    #6.7;
    ring_rst_n = 1'b1;
    note($sformatf("ring reset %t to %t", asserted, $realtime));
  endtask

  // a ring reset whose ring_clk edge numbered first_access after the release shifts or captures
  task automatic ring_reset(input bit capture_first, output logic [63:0] word, output realtime capture_time);
    logic seen;
    ring_acquire();
    ring_reset_pulse();
    repeat (first_access - 1) ring_settle();
    if (capture_first) begin
      ring_step(1'b0, 1'b1, 1'b0, 1'b0, seen);
      capture_time = $realtime - RING_DRIVE;
    end else begin
      capture_time = 0.0;
    end
    ring_transfer(refill_word(), word);
    ring_release();
  endtask

  function automatic bit awaiting(input int serial);
    foreach (expected[i]) if (expected[i] == serial) return i > 0 || beat == 0;
    return 1'b0;
  endfunction

  // waits
  task automatic wait_drained();
    while (play_queue.size() != 0 || source_busy || expected.size() != 0) clk_settle();
  endtask

  task automatic wait_emitted(input int count);
    while (frames_emitted < count) clk_settle();
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) ring_settle();
  endtask

  task automatic finish_run(input string figure);
    logic [63:0] word;
    realtime capture_time;
    wait_drained();
    wait_ring_cycles(COUNTER_DELAY + 1);
    ring_read(word, capture_time);
    check_ring_word(word, capture_time, 1'b0, "counters at the end");

    // nothing more may arrive
    repeat (400) clk_settle();
    note($sformatf("%0d frames and %0d beats checked in %0d cycles, up to %0d frames loaded and awaiting output",
                   frames_checked, beats_checked, cycle, most_awaited));
    note($sformatf("%0d ring updates, %0d of them with frames in flight; %0d stray steps and %0d partial frames taken",
                   updates, updates_in_flight, strays_taken, partials_taken));
    if (figure != "") begin
      if (intervals < 1) fail("fewer than two frames, no interval to report");
      else note($sformatf("FIGURE %s %0d", figure, longest_interval));
    end
    if (errors == 0) stop("BENCH PASS");
    else stop($sformatf("BENCH FAIL: %0d errors", errors));
  endtask

  // scenarios
  task automatic run_cases(input string names [$], input string figure);
    int first;
    int count;
    power_up(1'b0);
    foreach (names[i]) begin
      load_case(names[i], first, count);
      queue_case(first, count);
    end
    finish_run(figure);
  endtask

  task automatic run_shortframes();
    int first;
    int count;
    power_up(1'b0);
    load_case("shortframes", first, count);
    for (int pass = 0; pass < 2; pass++) begin
      for (int frame = first; frame < first + count; frame++) begin
        if ($urandom_range(2) == 0) repeat ($urandom_range(3, 1)) play_queue.push_back(stray_item());
        if ($urandom_range(3) == 0) play_queue.push_back(frame_item(frame, $urandom_range(frame_length[frame] - 1, 1)));
        void'(queue_frame(frame));
      end
    end
    finish_run("");
  endtask

  task automatic run_ring();
    int first;
    int count;
    logic [63:0] word;
    logic [63:0] unused;
    logic [63:0] trial;
    logic [63:0] other;
    logic [13:0] setting;
    logic seen;
    realtime capture_time;
    power_up(1'b0);
    short_length_code = 1'b1;
    load_case("config", first, count);

    // shift register and registers after reset
    ring_acquire();
    ring_transfer(DEFAULT_RING, word);
    ring_release();
    if (word != DEFAULT_RING) fail($sformatf("shift register after reset reads %016h", word));
    check_counters("registers after reset");

    // write and read back
    setting = frame_code(first);
    ring_write(setting);
    check_counters("configuration written");

    // sixty-four bits from ring_in to ring_out
    trial = {$urandom(), $urandom()};
    other = {$urandom(), $urandom()};
    ring_acquire();
    ring_transfer(trial, unused);
    ring_transfer(other, word);
    ring_release();
    if (word != trial) fail($sformatf("ring returns %016h after 64 shifts of %016h", word, trial));

    // capture over shift and update
    trial = {$urandom(), $urandom()};
    trial[13:0] = {9'd99, 5'd30};
    ring_acquire();
    ring_transfer(trial, unused);
    ring_step(1'b1, 1'b1, 1'b1, 1'b1, seen);
    capture_time = $realtime - RING_DRIVE;
    ring_transfer(refill_word(), word);
    ring_release();
    check_ring_word(word, capture_time, 1'b0, "capture with shift and update");
    check_counters("update ignored under capture and shift");

    // capture over update
    ring_acquire();
    ring_transfer(trial, unused);
    ring_step(1'b0, 1'b1, 1'b1, 1'b0, seen);
    capture_time = $realtime - RING_DRIVE;
    ring_transfer(refill_word(), word);
    ring_release();
    check_ring_word(word, capture_time, 1'b0, "capture with update");
    check_counters("update ignored under capture");

    // shift over update
    ring_acquire();
    ring_transfer(trial, unused);
    ring_step(1'b1, 1'b0, 1'b1, 1'b1, seen);
    ring_transfer(refill_word(), word);
    ring_release();
    if (word != {1'b1, trial[63:1]}) fail($sformatf("shift with update: ring reads %016h, expected %016h", word, {1'b1, trial[63:1]}));
    check_counters("update ignored under shift");

    // counters during traffic
    queue_case(first, count);
    for (int frames = 1; frames <= 6; frames++) begin
      wait_emitted(frames);
      if (frames % 2 == 1) begin
        check_counters($sformatf("capture right after frame %0d", frames));
      end else begin

        // ring_read captures on the second ring_clk edge after it starts
        while ($realtime - RING_DRIVE + 2.0 * RING_PERIOD < last_tlast_time + COUNTER_DELAY * RING_PERIOD) ring_settle();
        ring_read(word, capture_time);
        check_ring_word(word, capture_time, 1'b0, $sformatf("capture 8 ring cycles after frame %0d", frames));
        if (word[31:16] < 16'(frames)) fail($sformatf("frames reads %0d 8 ring cycles after frame %0d", word[31:16], frames));
      end
    end
    finish_run("");
  endtask

  task automatic counters_after_core_reset(input string label);
    wait_ring_cycles(COUNTER_DELAY + 1);
    check_counters(label);
  endtask

  task automatic run_core_reset();
    int first;
    int count;
    int frame_a;
    int frame_b;
    int frame_c;
    int frame_d;
    int serial;
    item_t resume [$];
    power_up(1'b0);
    load_case("config", first, count);
    frame_a = first;
    frame_b = first + 3;
    frame_c = first + 6;
    frame_d = first + 2;

    // reset while loading, after one update
    play_queue.push_back(setting_item(frame_code(frame_a)));
    void'(queue_frame(frame_a));
    serial = queue_frame(frame_a);
    repeat (3) void'(queue_frame(frame_a));
    wait_emitted(1);
    wait_ring_cycles(COUNTER_DELAY + 1);
    check_counters("before the reset while loading");
    while (!(source_serial > serial && source_step >= 30 && source_step < frame_length[frame_a] - 10)) clk_settle();
    resume.delete();
    repeat (3) resume.push_back(stray_item());
    resume.push_back(frame_item(frame_a, frame_length[frame_a]));
    resume.push_back(frame_item(frame_a, frame_length[frame_a]));
    core_reset(resume, 5);
    counters_after_core_reset("after the reset while loading");

    // reset while decoding, after two updates
    wait_drained();
    play_queue.push_back(setting_item({9'd199, 5'd4}));
    play_queue.push_back(setting_item(frame_code(frame_b)));
    serial = queue_frame(frame_b);
    void'(queue_frame(frame_b));
    while (loaded_serial < serial) clk_settle();
    repeat (700) clk_settle();
    if (!awaiting(serial)) fail("bench: the reset while decoding came after the output had begun");
    resume.delete();
    resume.push_back(frame_item(frame_b, frame_length[frame_b]));
    resume.push_back(frame_item(frame_b, frame_length[frame_b]));
    core_reset(resume, 6);
    counters_after_core_reset("after the reset while decoding");

    // reset during output, after one update
    play_queue.push_back(setting_item(frame_code(frame_c)));
    serial = queue_frame(frame_c);
    void'(queue_frame(frame_c));
    while (!(expected.size() > 0 && expected[0] == serial && beat >= 5)) clk_settle();
    resume.delete();
    repeat (2) resume.push_back(stray_item());
    resume.push_back(frame_item(frame_c, frame_length[frame_c]));
    core_reset(resume, 7);
    counters_after_core_reset("after the reset during output");

    // reset in the middle of a list of eight, after one update
    wait_drained();
    play_queue.push_back(setting_item(frame_code(frame_d)));
    serial = queue_frame(frame_d);
    void'(queue_frame(frame_d));
    while (loaded_serial < serial) clk_settle();
    repeat (250) clk_settle();
    if (!awaiting(serial)) fail("bench: the reset during the list came after the output had begun");
    resume.delete();
    resume.push_back(frame_item(frame_d, frame_length[frame_d]));
    core_reset(resume, 8);
    counters_after_core_reset("after the reset during the list");

    // every frame after the resets
    queue_case(first, count);
    finish_run("");
  endtask

  task automatic run_ring_reset();
    int first;
    int count;
    int frame_a;
    int frame_b;
    int serial;
    logic [63:0] word;
    realtime access_time;
    power_up(1'b0);
    load_case("lengths", first, count);
    frame_a = first + 3;
    frame_b = first + 2;

    // reset during decoding, after one update; the first edge after it shifts
    play_queue.push_back(setting_item(frame_code(frame_a)));
    serial = queue_frame(frame_a);
    void'(queue_frame(frame_a));
    wait_emitted(1);
    while (loaded_serial <= serial) clk_settle();
    ring_reset(1'b0, word, access_time);
    if (word != DEFAULT_RING) fail($sformatf("shift register after a ring reset reads %016h", word));
    void'(queue_frame(frame_a));
    wait_ring_cycles(COUNTER_DELAY + 1);
    check_counters("after the ring reset with a shift");

    // reset during decoding, after two updates; the first edge after it captures
    play_queue.push_back(setting_item({9'd299, 5'd1}));
    play_queue.push_back(setting_item(frame_code(frame_b)));
    serial = queue_frame(frame_b);
    void'(queue_frame(frame_b));
    while (loaded_serial <= serial) clk_settle();
    wait_emitted(frames_emitted + expected.size() - 1);
    ring_reset(1'b1, word, access_time);
    check_ring_word(word, access_time, 1'b1, "capture in the first cycle after a ring reset");
    void'(queue_frame(frame_b));
    wait_ring_cycles(COUNTER_DELAY + 1);
    check_counters("after the ring reset with a capture");

    // every frame after the resets
    queue_case(first, count);
    finish_run("");
  endtask

  task automatic run_ring_late();
    int first;
    int count;
    int frame_default;
    item_t resume [$];
    power_up(1'b1);
    load_case("first_fail", first, count);
    frame_default = first;

    // the core starts with the ring in reset and keeps its defaults
    queue_case(first, count);
    wait_emitted(2);
    ring_settle();
    ring_rst_n = 1'b1;
    ring_setting = DEFAULT_SETTING;
    note($sformatf("ring reset released at %t", $realtime));
    wait_ring_cycles(COUNTER_DELAY + 1);
    check_counters("after the late ring reset release");

    // updates after it
    load_case("config", first, count);
    queue_case(first, count);

    // a ring reset and then a core reset; the core takes the ring's defaults
    wait_drained();
    ring_acquire();
    ring_reset_pulse();
    ring_release();
    wait_ring_cycles(4);
    resume.delete();
    resume.push_back(frame_item(frame_default, frame_length[frame_default]));
    resume.push_back(frame_item(frame_default, frame_length[frame_default]));
    core_reset(resume, 5);

    // a ring reset that starts just after a core reset ends; the core must still take a configuration
    wait_drained();
    resume.delete();
    resume.push_back(frame_item(frame_default, frame_length[frame_default]));
    resume.push_back(frame_item(frame_default, frame_length[frame_default]));
    core_reset(resume, 5);
    #50.0;
    ring_acquire();
    ring_reset_pulse();
    ring_release();

    // both resets, the core's released 0 to 150 ns after the ring's
    // Steps of 2.5 ns meet every phase of clk against ring_clk. The phase decides whether the ring's
    // registers see the core's reset end before or after their own reset ends.
    wait_drained();
    for (int step = 0; step <= 60; step++) begin
      both_resets(2.5 * step);
      expect_ready(READY_LIMIT, $sformatf("both resets, the core's released %0.1f ns after the ring's", 2.5 * step));
    end
    void'(queue_frame(frame_default));
    void'(queue_frame(frame_default));
    finish_run("");
  endtask

  // run
  initial begin : main
    string names [$];
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($value$plusargs("first_access=%d", first_access));
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);
    note($sformatf("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period));
    case (test_name)
      "workload": begin
        names = '{"workload"};
        run_cases(names, "frame_cycles");
      end
      "list8": begin
        names = '{"list8"};
        run_cases(names, "list8_cycles");
      end
      "first_fail": begin
        names = '{"first_fail"};
        run_cases(names, "");
      end
      "lengths": begin
        names = '{"lengths", "config"};
        run_cases(names, "");
      end
      "search": begin
        names = '{"ties", "list32", "late_pass"};
        run_cases(names, "");
      end
      "stalls": begin
        gap_percent = 30;
        stall_percent = 30;
        names = '{"first_fail", "lengths", "config"};
        run_cases(names, "");
      end
      "shortframes": begin
        gap_percent = 30;
        stall_percent = 30;
        run_shortframes();
      end
      "ring": run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring_late": run_ring_late();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
