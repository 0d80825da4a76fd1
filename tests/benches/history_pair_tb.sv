// Paired overhead history: each 256-bit macro word holds two rows of one slice.
`timescale 1ns/1ps

module history_pair_tb;

  localparam int TCM_LEVELS = 1;
  localparam int TRACKERS = 2 + TCM_LEVELS;
  localparam int ROW_WORDS = 239;
  localparam int SHORT_FILL = 3;
  localparam longint WATCHDOG_CYCLES = 600_000;
  localparam int REPORT_LIMIT = 6;

  // TTI byte of each tracker: SM, PM, TCM level 0, TCM level 1
  localparam int TTI_ROW [4] = '{0, 2, 2, 2};
  localparam int TTI_LANE [4] = '{7, 9, 6, 3};

  // ports
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         tag_valid = 1'b0;
  logic         tag_lock = 1'b0;
  logic         tag_oh = 1'b0;
  logic         tag_sof = 1'b0;
  logic         tag_eof = 1'b0;
  logic [1:0]   tag_row = '0;
  logic [511:0] tag_data = '0;
  logic [31:0]  tag_mfas = '0;
  logic [3:0]   tag_resync = '0;
  logic         ev_lof = 1'b0;
  logic         hist_request = 1'b0;
  logic [3:0]   hist_macro = '0;
  logic [7:0]   hist_mfas = '0;
  logic         hist_busy;
  logic [127:0] hist_data;
  logic [255:0] change_clear = '0;
  logic [255:0] change_map;
  logic [15:0]  tti_accepted;
  logic [3:0]   primed;
  logic [3:0]   ev_change;
  logic [3:0]   ev_tti_accepted;

  oh_history #(.TCM_LEVELS(TCM_LEVELS)) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .tag_valid       (tag_valid),
    .tag_lock        (tag_lock),
    .tag_oh          (tag_oh),
    .tag_sof         (tag_sof),
    .tag_eof         (tag_eof),
    .tag_row         (tag_row),
    .tag_data        (tag_data),
    .tag_mfas        (tag_mfas),
    .tag_resync      (tag_resync),
    .ev_lof          (ev_lof),
    .hist_request    (hist_request),
    .hist_macro      (hist_macro),
    .hist_mfas       (hist_mfas),
    .hist_busy       (hist_busy),
    .hist_data       (hist_data),
    .change_clear    (change_clear),
    .change_map      (change_map),
    .tti_accepted    (tti_accepted),
    .primed          (primed),
    .ev_change       (ev_change),
    .ev_tti_accepted (ev_tti_accepted)
  );

  // clock
  real period_ns = 0.8;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // errors by case
  longint cycle = 0;
  int errors = 0;
  string phase = "reset";
  int label_errors [string];
  int label_checks [string];
  int label_readouts [string];

  function automatic void fail(string label, string what);
    errors++;
    if (!label_errors.exists(label)) label_errors[label] = 0;
    label_errors[label]++;
    if (label_errors[label] <= REPORT_LIMIT) begin
      $display("error: %s: cycle %0d: %s", label, cycle, what);
    end
  endfunction

  function automatic void count_check(string label);
    if (!label_checks.exists(label)) label_checks[label] = 0;
    label_checks[label]++;
  endfunction

  function automatic void expect_that(string label, bit condition, string what);
    count_check(label);
    if (!condition) fail(label, what);
  endfunction

  // overhead on the line
  // Every byte differs between slices and rows at one MFAS, so a wrong macro, half or row
  // shows in every byte. Row 0 keeps its FAS and MFAS bytes.
  logic [127:0] line_word [4][4][256];

  function automatic logic [127:0] first_line(int slice, int row, int mfas);
    logic [127:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      word[8*lane +: 8] = 8'((64 * slice + 16 * row + lane) ^ (37 * mfas));
    end
    if (row == 0) begin
      word[23:0] = 24'hF6F6F6;
      word[47:24] = 24'h282828;
      word[55:48] = 8'(mfas);
    end
    return word;
  endfunction

  // bytes that case d changes: all but FAS, MFAS and the TTI bytes
  function automatic logic [15:0] changing_lanes(int row);
    logic [15:0] lanes;
    lanes = 16'hFFFF;
    if (row == 0) lanes[7:0] = 8'h00;
    for (int t = 0; t < 4; t++) begin
      if (TTI_ROW[t] == row) lanes[TTI_LANE[t]] = 1'b0;
    end
    return lanes;
  endfunction

  function automatic logic [127:0] spread(logic [15:0] lanes, logic [7:0] value);
    logic [127:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      word[8*lane +: 8] = lanes[lane] ? value : 8'h00;
    end
    return word;
  endfunction

  function automatic logic [255:0] map_bits(int macro, logic [15:0] lanes);
    logic [255:0] bits;
    bits = '0;
    bits[16*macro +: 16] = lanes;
    return bits;
  endfunction

  // reference of the history
  // stored_word is what each macro word should hold, and stored_known marks the halves that
  // the bench has seen written.
  logic [255:0] stored_word [4][2][256];
  logic [1:0]   stored_known [4][2][256];
  logic [255:0] expected_map;
  logic [3:0]   expected_ev_change;
  logic [3:0]   expected_primed;
  logic [3:0]   expected_priming;
  int           tti_count [4][4];
  logic [3:0]   tti_changed [4];
  logic [15:0]  expected_tti;
  int           tti_event_age [4];
  bit           tti_event_seen [4];

  // compare stage
  bit           compare_valid;
  int           compare_row;
  logic [7:0]   compare_mfas [4];
  logic [127:0] compare_new [4];

  // readout
  bit           read_pending;
  int           pending_macro;
  int           pending_mfas;
  string        pending_label;
  bit           pending_has_intent;
  logic [127:0] pending_intent;
  bit           read_inflight;
  logic [127:0] inflight_word;
  bit           inflight_known;
  string        inflight_label;
  logic [127:0] expected_hist_data;
  bit           hist_data_known;
  bit           hist_data_reported;
  string        hist_label;
  bit           expected_hist_busy;

  // label and expected word of the request driven in this cycle
  string        request_label;
  bit           request_has_intent;
  logic [127:0] request_intent;

  // events seen at the ports
  int           ev_change_seen [4];
  int           ev_tti_seen [4];
  int           readouts_done;

  task automatic reset_reference();
    expected_map = '0;
    expected_ev_change = '0;
    expected_primed = '0;
    expected_priming = '0;
    expected_tti = '0;
    for (int s = 0; s < 4; s++) begin
      tti_changed[s] = '0;
      tti_event_age[s] = -1;
      tti_event_seen[s] = 1'b0;
      for (int t = 0; t < 4; t++) begin
        tti_count[s][t] = 0;
      end
    end
    compare_valid = 1'b0;
    read_pending = 1'b0;
    read_inflight = 1'b0;
    expected_hist_busy = 1'b0;
  endtask

  // one clock edge of the reference, from the inputs of the cycle that it ends
  task automatic reference_edge();
    bit           busy [2];
    bit           issue;
    logic [255:0] set_bits;
    logic [3:0]   ev_next;
    logic [15:0]  tti_before;

    if (rst) begin
      reset_reference();
      return;
    end

    for (int p = 0; p < 2; p++) begin
      busy[p] = (tag_valid && tag_lock && tag_oh && tag_row[1] == 1'(p))
                || (compare_valid && compare_row / 2 == p);
    end

    // readout: capture, issue, request
    if (read_inflight) begin
      expected_hist_data = inflight_word;
      hist_data_known = inflight_known;
      hist_data_reported = 1'b0;
      hist_label = inflight_label;
    end
    issue = read_pending && !busy[(pending_macro % 4) / 2];
    if (issue) begin
      int slice;
      int pair;
      int half;
      slice = pending_macro / 4;
      pair = (pending_macro % 4) / 2;
      half = pending_macro % 2;
      inflight_word = stored_word[slice][pair][pending_mfas][128*half +: 128];
      inflight_known = stored_known[slice][pair][pending_mfas][half];
      inflight_label = pending_label;
      if (pending_has_intent) begin
        expect_that("bench reference", inflight_known && inflight_word == pending_intent,
                    $sformatf("reference of macro %0d at MFAS %0d is %032h, the case expects %032h",
                              pending_macro, pending_mfas, inflight_word, pending_intent));
      end
    end
    read_inflight = issue;
    if (hist_request) begin
      read_pending = 1'b1;
      pending_macro = int'(hist_macro);
      pending_mfas = int'(hist_mfas);
      pending_label = request_label;
      pending_has_intent = request_has_intent;
      pending_intent = request_intent;
    end else if (issue) begin
      read_pending = 1'b0;
    end
    expected_hist_busy = read_pending || read_inflight;

    // compare and write of the overhead word of the cycle before
    set_bits = '0;
    ev_next = '0;
    if (compare_valid) begin
      for (int s = 0; s < 4; s++) begin
        int pair;
        int half;
        logic [127:0] old_half;
        logic [15:0] lanes;
        pair = compare_row / 2;
        half = compare_row % 2;
        old_half = stored_word[s][pair][compare_mfas[s]][128*half +: 128];
        for (int lane = 0; lane < 16; lane++) begin
          lanes[lane] = old_half[8*lane +: 8] != compare_new[s][8*lane +: 8];
        end
        if (expected_primed[s]) begin
          if (!stored_known[s][pair][compare_mfas[s]][half]) begin
            fail("bench reference", $sformatf("slice %0d row %0d MFAS %0d compared while primed against a half the bench never wrote",
                                    s, compare_row, compare_mfas[s]));
          end
          set_bits[16*(4*s + compare_row) +: 16] = lanes;
          ev_next[s] = |lanes;
          for (int t = 0; t < TRACKERS; t++) begin
            if (TTI_ROW[t] == compare_row && lanes[TTI_LANE[t]]) tti_changed[s][t] = 1'b1;
          end
        end
        stored_word[s][pair][compare_mfas[s]][128*half +: 128] = compare_new[s];
        stored_known[s][pair][compare_mfas[s]][half] = 1'b1;
      end
    end
    expected_map = (expected_map & ~change_clear) | set_bits;
    expected_ev_change = ev_next;

    // overhead word of this cycle
    compare_valid = tag_valid && tag_lock && tag_oh;
    if (compare_valid) begin
      compare_row = int'(tag_row);
      for (int s = 0; s < 4; s++) begin
        compare_mfas[s] = tag_mfas[8*s +: 8];
        compare_new[s] = tag_data[128*s +: 128];
      end
    end

    // priming, TTI trackers and loss of frame
    tti_before = expected_tti;
    if (ev_lof) begin
      expected_primed = '0;
      expected_priming = '0;
      expected_tti = '0;
      for (int s = 0; s < 4; s++) begin
        tti_changed[s] = '0;
        for (int t = 0; t < 4; t++) begin
          tti_count[s][t] = 0;
        end
      end
    end else if (tag_valid && tag_lock) begin
      for (int s = 0; s < 4; s++) begin
        if (tag_sof && !expected_primed[s] && !expected_priming[s] && tag_mfas[8*s +: 8] == 8'd0) begin
          expected_priming[s] = 1'b1;
        end
        if (tag_eof && tag_mfas[8*s +: 8] == 8'd255) begin
          for (int t = 0; t < TRACKERS; t++) begin
            if (!expected_primed[s] || tti_changed[s][t]) begin
              tti_count[s][t] = 0;
            end else if (tti_count[s][t] < 2) begin
              tti_count[s][t]++;
            end
            expected_tti[4*s + t] = tti_count[s][t] == 2;
          end
          tti_changed[s] = '0;
          if (expected_priming[s]) begin
            expected_primed[s] = 1'b1;
            expected_priming[s] = 1'b0;
          end
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (|(expected_tti[4*s +: 4] & ~tti_before[4*s +: 4])) begin
        tti_event_age[s] = 0;
        tti_event_seen[s] = 1'b0;
      end
    end
  endtask

  // the ports against the reference, after the edge
  function automatic string first_map_difference();
    for (int m = 0; m < 16; m++) begin
      if (change_map[16*m +: 16] !== expected_map[16*m +: 16]) begin
        return $sformatf("macro %0d map %04h, expected %04h", m, change_map[16*m +: 16], expected_map[16*m +: 16]);
      end
    end
    return "no difference";
  endfunction

  task automatic check_ports();
    if (rst) return;

    count_check(phase);
    if (change_map !== expected_map) fail(phase, $sformatf("change map differs: %s", first_map_difference()));
    if (ev_change !== expected_ev_change) fail(phase, $sformatf("ev_change %b, expected %b", ev_change, expected_ev_change));
    if (primed !== expected_primed) fail(phase, $sformatf("primed %b, expected %b", primed, expected_primed));

    count_check("TTI acceptance");
    if (tti_accepted !== expected_tti) begin
      fail("TTI acceptance", $sformatf("tti_accepted %04h, expected %04h", tti_accepted, expected_tti));
    end

    // The specification gives the acceptance point but not the interrupt event's cycle, so
    // the bench takes the event in the cycle of the new acceptance or the one after.
    for (int s = 0; s < 4; s++) begin
      if (ev_tti_accepted[s] === 1'b1) begin
        ev_tti_seen[s]++;
        if (tti_event_age[s] < 0 || tti_event_seen[s]) begin
          fail("TTI acceptance", $sformatf("ev_tti_accepted[%0d] without a new acceptance", s));
        end
        tti_event_seen[s] = 1'b1;
      end else if (ev_tti_accepted[s] !== 1'b0) begin
        fail("TTI acceptance", $sformatf("ev_tti_accepted[%0d] is %b", s, ev_tti_accepted[s]));
      end
      if (tti_event_age[s] == 1) begin
        if (!tti_event_seen[s]) fail("TTI acceptance", $sformatf("no ev_tti_accepted[%0d] for the new acceptance", s));
        tti_event_age[s] = -1;
      end else if (tti_event_age[s] == 0) begin
        tti_event_age[s] = 1;
      end
    end

    for (int s = 0; s < 4; s++) begin
      if (ev_change[s] === 1'b1) ev_change_seen[s]++;
    end

    // readout
    if (hist_busy !== expected_hist_busy) begin
      fail(read_pending || read_inflight ? pending_label : hist_label,
           $sformatf("hist_busy %b, expected %b", hist_busy, expected_hist_busy));
    end
    if (hist_data_known && !hist_data_reported) begin
      if (hist_data !== expected_hist_data) begin
        fail(hist_label, $sformatf("hist_data %032h, expected %032h", hist_data, expected_hist_data));
        hist_data_reported = 1'b1;
      end
    end
  endtask

  // a readout counts once, when its word is captured
  bit capture_due;

  task automatic count_capture();
    if (capture_due) begin
      if (!label_readouts.exists(hist_label)) label_readouts[hist_label] = 0;
      label_readouts[hist_label]++;
      readouts_done++;
    end
    capture_due = read_inflight && inflight_known;
  endtask

  // one cycle: the inputs set now are taken at the rising edge
  task automatic step();
    @(posedge clk);
    @(negedge clk);
    reference_edge();
    check_ports();
    count_capture();
    cycle++;
    hist_request = 1'b0;
    change_clear = '0;
    ev_lof = 1'b0;
    tag_resync = '0;
    tag_oh = 1'b0;
    tag_sof = 1'b0;
    tag_eof = 1'b0;
  endtask

  // readouts
  task automatic request_readout(int macro, int mfas, string label, bit has_intent, logic [127:0] intent);
    hist_request = 1'b1;
    hist_macro = 4'(macro);
    hist_mfas = 8'(mfas);
    request_label = label;
    request_has_intent = has_intent;
    request_intent = intent;
  endtask

  // readouts placed in a frame, by row and word
  int           plan_row [$];
  int           plan_word [$];
  int           plan_macro [$];
  int           plan_mfas [$];
  string        plan_label [$];
  bit           plan_has_intent [$];
  logic [127:0] plan_intent [$];

  task automatic plan_readout(int row, int word, int macro, int mfas, string label, bit has_intent,
                              logic [127:0] intent);
    plan_row.push_back(row);
    plan_word.push_back(word);
    plan_macro.push_back(macro);
    plan_mfas.push_back(mfas);
    plan_label.push_back(label);
    plan_has_intent.push_back(has_intent);
    plan_intent.push_back(intent);
  endtask

  function automatic int planned_at(int row, int word);
    for (int index = 0; index < plan_row.size(); index++) begin
      if (plan_row[index] == row && plan_word[index] == word) return index;
    end
    return -1;
  endfunction

  // stream
  int           mfas [4];
  int           frames_run = 0;
  bit           random_readouts = 1'b0;

  function automatic logic [511:0] random_word();
    logic [511:0] word;
    for (int index = 0; index < 16; index++) begin
      word[32*index +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic logic [31:0] packed_mfas();
    logic [31:0] value;
    for (int s = 0; s < 4; s++) begin
      value[8*s +: 8] = 8'(mfas[s]);
    end
    return value;
  endfunction

  // One frame of locked words. A full frame has 239 words a row with one invalid cycle
  // before every sixteenth word of a row; a short frame keeps three words after each
  // overhead word, which leaves the compare and the row 3 write clear of the frame end.
  task automatic run_frame(bit full, bit stale);
    int fill;
    int random_at;
    fill = full ? ROW_WORDS - 1 : SHORT_FILL;
    random_at = (plan_row.size() == 0 && random_readouts) ? int'($urandom_range(4 * (fill + 1) - 1)) : -1;
    for (int row = 0; row < 4; row++) begin
      for (int word = 0; word <= fill; word++) begin
        int index;
        if (full && word > 0 && word % 16 == 0) begin
          tag_valid = 1'b0;
          step();
        end
        tag_valid = 1'b1;
        tag_lock = 1'b1;
        tag_row = 2'(row);
        tag_mfas = packed_mfas();
        tag_oh = word == 0;
        tag_sof = row == 0 && word == 0;
        tag_eof = row == 3 && word == fill;
        tag_data = random_word();
        if (word == 0 && !stale) begin
          for (int s = 0; s < 4; s++) begin
            tag_data[128*s +: 128] = line_word[s][row][mfas[s]];
          end
        end
        index = planned_at(row, word);
        if (index >= 0) begin
          request_readout(plan_macro[index], plan_mfas[index], plan_label[index], plan_has_intent[index],
                          plan_intent[index]);
        end else if (row * (fill + 1) + word == random_at && !read_pending && !read_inflight) begin
          request_readout(int'($urandom_range(15)), int'($urandom_range(255)), "random readouts", 1'b0, '0);
        end
        step();
      end
    end
    plan_row.delete();
    plan_word.delete();
    plan_macro.delete();
    plan_mfas.delete();
    plan_label.delete();
    plan_has_intent.delete();
    plan_intent.delete();
    for (int s = 0; s < 4; s++) begin
      mfas[s] = (mfas[s] + 1) % 256;
    end
    frames_run++;
  endtask

  // Readouts of all sixteen macro numbers after each row's write in a full frame. A row
  // already written in this frame reads its new bytes, a later row its last multiframe's.
  logic [127:0] before_frame [4][4];

  task automatic plan_window_sweeps(string other_label);
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 4; row++) begin
        before_frame[s][row] = stored_word[s][row / 2][mfas[s]][128*(row % 2) +: 128];
      end
    end
    for (int window = 0; window < 4; window++) begin
      for (int macro = 0; macro < 16; macro++) begin
        int s;
        int row;
        string label;
        s = macro / 4;
        row = macro % 4;
        label = (window % 2 == 0 && row / 2 == window / 2) ? "case c" : other_label;
        plan_readout(window, 8 + 4 * macro, macro, mfas[s], label, 1'b1,
                     row <= window ? line_word[s][row][mfas[s]] : before_frame[s][row]);
      end
    end
  endtask

  // readouts of all sixteen macro numbers at one MFAS offset from each slice's own
  task automatic plan_sweep(int row, int mfas_offset, string label);
    for (int macro = 0; macro < 16; macro++) begin
      int s;
      int address;
      s = macro / 4;
      address = (mfas[s] + mfas_offset + 256) % 256;
      plan_readout(row, 8 + 4 * macro, macro, address, label, 1'b1, line_word[s][macro % 4][address]);
    end
  endtask

  task automatic lose_lock();
    tag_valid = 1'b1;
    tag_lock = 1'b0;
    tag_row = '0;
    tag_mfas = '0;
    ev_lof = 1'b1;
    step();
    repeat (6) begin
      tag_valid = 1'b1;
      tag_lock = 1'b0;
      tag_data = random_word();
      step();
    end
  endtask

  task automatic clear_maps(logic [255:0] bits);
    tag_valid = 1'b0;
    change_clear = bits;
    step();
  endtask

  // case checks
  function automatic bit all_known();
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        for (int x = 0; x < 256; x++) begin
          if (stored_known[s][p][x] != 2'b11) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  int ev_change_mark [4];

  task automatic mark_events();
    for (int s = 0; s < 4; s++) begin
      ev_change_mark[s] = ev_change_seen[s];
    end
  endtask

  function automatic int events_since_mark(int slice);
    return ev_change_seen[slice] - ev_change_mark[slice];
  endfunction

  // MFAS of each slice at the relock
  int start_mfas [4] = '{249, 250, 252, 254};
  int frame;

  task automatic run_until(int last_frame, int full_every);
    while (frame <= last_frame) begin
      run_frame(frame < 4 || frame % full_every == 0, 1'b0);
      frame++;
    end
  endtask

  // new bytes in every row of every slice at this frame's MFAS
  task automatic change_every_row(logic [7:0] base, output logic [255:0] new_bits);
    new_bits = '0;
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 4; row++) begin
        line_word[s][row][mfas[s]] ^= spread(changing_lanes(row), 8'(int'(base) + 16 * s + row));
        new_bits |= map_bits(4 * s + row, changing_lanes(row));
      end
    end
  endtask

  // change one byte on the line from this multiframe on
  task automatic change_byte(int slice, int row, int address, int lane, logic [7:0] mask);
    line_word[slice][row][address][8*lane +: 8] ^= mask;
  endtask

  initial begin
    int case_a_mfas [4];
    int case_e_mfas;
    logic [255:0] case_map;

    for (int s = 0; s < 4; s++) begin
      ev_change_seen[s] = 0;
      ev_tti_seen[s] = 0;
      for (int row = 0; row < 4; row++) begin
        for (int x = 0; x < 256; x++) begin
          line_word[s][row][x] = first_line(s, row, x);
        end
      end
      for (int p = 0; p < 2; p++) begin
        for (int x = 0; x < 256; x++) begin
          stored_word[s][p][x] = '0;
          stored_known[s][p][x] = 2'b00;
        end
      end
    end
    hist_data_known = 1'b0;
    capture_due = 1'b0;
    readouts_done = 0;
    reset_reference();

    // reset
    rst = 1'b1;
    repeat (6) step();
    rst = 1'b0;
    repeat (3) step();
    $display("history_pair_tb: clk period %0.4f ns", period_ns);

    // stale fill
    // One multiframe of random words at every address, locked but never primed: each
    // slice's first MFAS is not 0, so its priming multiframe is cut by the loss of frame.
    phase = "stale fill";
    random_readouts = 1'b1;
    for (int s = 0; s < 4; s++) begin
      mfas[s] = 1 + 5 * s;
    end
    repeat (256) run_frame(1'b0, 1'b1);
    expect_that("stale fill", all_known(), "a macro half was left unwritten");
    phase = "loss of frame";
    lose_lock();

    // case b: relock on stale halves
    // Slice s starts at MFAS start_mfas[s], so its priming multiframe p starts in frame
    // 256 - start_mfas[s] and slice 0's multiframes p to p+5 start in frames 7, 263, 519,
    // 775, 1031 and 1287.
    $display("case b: relock on stale words in both halves of every macro");
    phase = "case b";
    for (int s = 0; s < 4; s++) begin
      mfas[s] = start_mfas[s];
    end
    frame = 0;
    mark_events();
    run_until(9, 8);

    // case a and c: both rows of each macro rewritten in one full frame of the priming multiframe
    $display("case a, c: rows 2p and 2p+1 written 239 words apart in the priming multiframe, readouts between");
    phase = "case a";
    for (int s = 0; s < 4; s++) begin
      case_a_mfas[s] = mfas[s];
    end
    plan_window_sweeps("case a");
    run_frame(1'b1, 1'b0);
    frame++;
    plan_sweep(0, -1, "case a");
    run_frame(1'b1, 1'b0);
    frame++;
    phase = "case b";
    run_until(265, 8);

    // case a: the next multiframe's compare at the same MFAS flags nothing
    phase = "case a";
    expect_that("case a", mfas[0] == case_a_mfas[0] && mfas[3] == case_a_mfas[3], "frame 266 is not at case a's MFAS");
    expect_that("case a", change_map == '0, "change map not clear before the next multiframe's compare");
    run_frame(1'b1, 1'b0);
    frame++;
    expect_that("case a", change_map == '0,
                $sformatf("next multiframe's compare at case a's MFAS flagged %s", first_map_difference()));
    plan_sweep(0, -1, "case a");
    run_frame(1'b1, 1'b0);
    frame++;
    phase = "case b";
    run_until(518, 8);

    // case b: nothing flagged from the relock to the end of p+1, and every slice primed
    expect_that("case b", primed == 4'hF, $sformatf("primed %b at the end of multiframe p+1", primed));
    expect_that("case b", change_map == '0, "change map not clear at the end of multiframe p+1");
    for (int s = 0; s < 4; s++) begin
      expect_that("case b", events_since_mark(s) == 0,
                  $sformatf("slice %0d flagged %0d changes since the relock", s, events_since_mark(s)));
    end

    // case d: every row's bytes change at one MFAS in multiframe p+2
    $display("case d, c: readouts of all sixteen macro numbers with new bytes in every row");
    phase = "case d";
    run_until(599, 8);
    change_every_row(8'h5A, case_map);
    plan_window_sweeps("case d");
    mark_events();
    run_frame(1'b1, 1'b0);
    frame++;
    expect_that("case d", change_map == case_map,
                $sformatf("change map after the new bytes differs: %s", first_map_difference()));
    for (int s = 0; s < 4; s++) begin
      expect_that("case d", events_since_mark(s) == 4,
                  $sformatf("slice %0d has %0d ev_change pulses for four changed rows", s, events_since_mark(s)));
    end
    plan_sweep(0, -1, "case d");
    plan_sweep(1, -2, "case d");
    plan_sweep(2, 5, "case d");
    run_frame(1'b1, 1'b0);
    frame++;
    clear_maps('1);
    expect_that("case d", change_map == '0, "change map not clear after a clear of every bit");

    // readouts that meet the read-modify-write
    // A row's overhead word is read in its cycle T and written in T+1. A readout of either
    // half of that macro requested in T-1, T or T+1 issues in T+2, and a readout of the
    // slice's other macro is not held. New bytes in every row show which side of the write
    // the readout took.
    phase = "readout arbitration";
    change_every_row(8'hC3, case_map);
    plan_readout(0, ROW_WORDS - 1, 0, mfas[0], "readout arbitration", 1'b0, '0);
    plan_readout(1, 100, 6, mfas[1], "readout arbitration", 1'b0, '0);
    plan_readout(2, 0, 7, mfas[1], "readout arbitration", 1'b0, '0);
    plan_readout(3, 1, 10, mfas[2], "readout arbitration", 1'b0, '0);
    run_frame(1'b1, 1'b0);
    frame++;
    change_every_row(8'h3C, case_map);
    plan_readout(0, ROW_WORDS - 1, 14, mfas[3], "readout arbitration", 1'b0, '0);
    plan_readout(2, 1, 3, mfas[0], "readout arbitration", 1'b0, '0);
    plan_readout(2, ROW_WORDS - 1, 13, mfas[3], "readout arbitration", 1'b0, '0);
    run_frame(1'b1, 1'b0);
    frame++;
    // a request while another waits replaces it, and only the second is captured
    plan_readout(1, ROW_WORDS - 1, 6, mfas[1], "readout arbitration", 1'b0, '0);
    plan_readout(2, 0, 9, mfas[2], "readout arbitration", 1'b0, '0);
    run_frame(1'b1, 1'b0);
    frame++;
    clear_maps('1);
    phase = "case d";
    run_until(774, 8);

    // TTI acceptance at the end of p+2
    expect_that("TTI acceptance", tti_accepted == 16'h7777,
                $sformatf("tti_accepted %04h at the end of multiframe p+2", tti_accepted));
    for (int s = 0; s < 4; s++) begin
      expect_that("TTI acceptance", ev_tti_seen[s] == 1,
                  $sformatf("slice %0d has %0d ev_tti_accepted pulses", s, ev_tti_seen[s]));
    end

    // case e: one byte of row 2p+1, then one byte of row 2p, at one MFAS of slice 2
    $display("case e: one changed byte in row 3, then in row 2, of slice 2 at one MFAS");
    phase = "case e";
    run_until(799, 8);
    case_e_mfas = mfas[2];
    change_byte(2, 3, case_e_mfas, 12, 8'h10);
    mark_events();
    run_frame(1'b1, 1'b0);
    frame++;
    expect_that("case e", change_map == map_bits(11, 16'h1000),
                $sformatf("row 3 change: %s", first_map_difference()));
    expect_that("case e", events_since_mark(2) == 1 && events_since_mark(0) == 0
                && events_since_mark(1) == 0 && events_since_mark(3) == 0,
                "row 3 change: ev_change not a single pulse of slice 2");
    plan_sweep(0, -1, "case e");
    run_frame(1'b1, 1'b0);
    frame++;
    clear_maps(map_bits(11, 16'h1000));
    expect_that("case e", change_map == '0, "change map not clear after clearing the row 3 bit");

    // SM TTI of slice 1 changes once and is accepted again two multiframes later
    phase = "TTI acceptance";
    run_until(849, 8);
    change_byte(1, 0, mfas[1], 7, 8'h01);
    run_frame(1'b0, 1'b0);
    frame++;
    expect_that("TTI acceptance", change_map == map_bits(4, 16'h0080),
                $sformatf("SM TTI change: %s", first_map_difference()));
    clear_maps('1);
    phase = "case e";
    run_until(1031, 8);
    expect_that("TTI acceptance", tti_accepted == 16'h7767,
                $sformatf("tti_accepted %04h at the end of the multiframe with the SM TTI change", tti_accepted));

    run_until(1055, 8);
    expect_that("case e", mfas[2] == case_e_mfas, "frame 1056 is not at case e's MFAS");
    change_byte(2, 2, case_e_mfas, 5, 8'h10);
    mark_events();
    run_frame(1'b1, 1'b0);
    frame++;
    expect_that("case e", change_map == map_bits(10, 16'h0020),
                $sformatf("row 2 change: %s", first_map_difference()));
    expect_that("case e", events_since_mark(2) == 1 && events_since_mark(0) == 0
                && events_since_mark(1) == 0 && events_since_mark(3) == 0,
                "row 2 change: ev_change not a single pulse of slice 2");
    plan_sweep(0, -1, "case e");
    run_frame(1'b1, 1'b0);
    frame++;

    // p+5: the SM TTI of slice 1 accepted again
    phase = "TTI acceptance";
    run_until(1545, 8);
    expect_that("TTI acceptance", tti_accepted == 16'h7777,
                $sformatf("tti_accepted %04h at the end of multiframe p+5", tti_accepted));
    expect_that("TTI acceptance", ev_tti_seen[1] == 2 && ev_tti_seen[0] == 1,
                $sformatf("ev_tti_accepted pulses %0d, %0d, %0d, %0d", ev_tti_seen[0], ev_tti_seen[1],
                          ev_tti_seen[2], ev_tti_seen[3]));
    expect_that("random readouts", label_readouts.exists("random readouts") && label_readouts["random readouts"] > 1000,
                "too few random readouts were checked");

    finish_run();
  end

  // verdict
  string summary_labels [12] = '{"reset", "stale fill", "loss of frame", "case a", "case b", "case c",
                               "case d", "case e", "readout arbitration", "random readouts",
                               "TTI acceptance", "bench reference"};

  task automatic finish_run();
    int listed;
    listed = 0;
    $display("history_pair_tb: %0d frames, %0d cycles, %0d readouts", frames_run, cycle, readouts_done);
    $display("%-20s %8s %8s %8s", "case", "checks", "readouts", "errors");
    foreach (summary_labels[index]) begin
      string label;
      int checks;
      int readouts;
      int failed;
      label = summary_labels[index];
      checks = label_checks.exists(label) ? label_checks[label] : 0;
      readouts = label_readouts.exists(label) ? label_readouts[label] : 0;
      failed = label_errors.exists(label) ? label_errors[label] : 0;
      listed += failed;
      $display("%-20s %8d %8d %8d", label, checks, readouts, failed);
    end
    if (listed != errors) $display("%0d errors under other labels", errors - listed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("history_pair_tb: %0d mismatches against the reference", errors);
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #1;
    #(WATCHDOG_CYCLES * period_ns);
    $display("error: watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $error("history_pair_tb: watchdog");
    $finish;
  end

endmodule
