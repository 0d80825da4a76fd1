// Clock gate activity in a testbench run, judged against the bench's own traffic and history readouts
`timescale 1ns/1ps
module gate_activity;

  localparam int LOCAL_GATES = 2;
`ifdef HISTORY_PAIRED
  localparam int MACROS = 8;
`else
  localparam int MACROS = 16;
`endif
  localparam real COUNTER_SHARE_LIMIT = 0.02;
  localparam int FRAME_WORDS = 956;
  localparam int ROW_WORDS = 239;
  localparam logic [47:0] FAS = 48'h28_28_28_F6_F6_F6;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_HIST_ADDR = 12'h020;
  localparam realtime EDGE_CLEARANCE = 0.005;
  localparam int DETAIL_LINES = 12;

  localparam int HUNT = 0;
  localparam int PRESYNC = 1;
  localparam int SYNC = 2;
  localparam int OOF = 3;

  dfr_tb u_bench ();

  // macro (s, r) in release 4.0, macro (s, r/2) in the derivative
  function automatic int macro_of(int slice, int row);
`ifdef HISTORY_PAIRED
    return 2 * slice + row / 2;
`else
    return 4 * slice + row;
`endif
  endfunction

  // Counts and failures
  int cycles;
  int macro_open [MACROS];
  int macro_rmw [MACROS];
  int macro_readout [MACROS];
  int macro_idle [MACROS];
  int macro_closed [MACROS];
  int counter_open [4];
  int local_open [LOCAL_GATES];
  int requested;
  int details;
  bit rehunt_written;
  bit want_readouts;
  logic active;

  function automatic void detail(string message);
    details++;
    if (details <= DETAIL_LINES)
      $display("mismatch: %s", message);
  endfunction

  // Enables are sampled mid-cycle: they come from registers, so this is the value that
  // each gate latches for the next rising edge.
  assign active = !u_bench.dut.core_rst && !u_bench.dut.scan_en;

  // Cycle n ends with rising edge n of clk_core
  longint edges;
  realtime last_rise;

  // Frame position decoded from rx_ alone, as the specification's aligner finds it
  int align_state;
  int offset;
  int position;
  int misses;
  int released;
  logic [7:0] noted;
  logic [511:0] older;
  bit have_older;

  // read-modify-write cycles due at each macro, by cycle mod 16
  bit rmw_due [MACROS][16];

  function automatic bit fas_lanes(logic [511:0] word);
    for (int s = 0; s < 4; s++)
      if (word[128*s +: 48] != FAS)
        return 0;
    return 1;
  endfunction

  function automatic logic [511:0] candidate(logic [1023:0] window, int k);
    return window[8 * ((k == 0) ? 64 : k) +: 512];
  endfunction

  function automatic void framer_reset();
    align_state = HUNT;
    offset = 0;
    position = 0;
    misses = 0;
    have_older = 0;
  endfunction

  // A locked overhead word of row r, presented on rx_ in cycle t, reads every slice's
  // macro of that row in cycle t+5 and writes it in t+6.
  function automatic void framer_word(logic [511:0] rx, longint at);
    logic [1023:0] window;
    logic [511:0] aligned;
    bit locked;
    int k;
    int row;
    int m;

    window = {rx, older};
    locked = 0;
    case (align_state)
      HUNT:
        if (have_older) begin
          for (k = 0; k < 64; k++)
            if (fas_lanes(candidate(window, k)))
              break;
          if (k < 64) begin
            offset = k;
            aligned = candidate(window, k);
            noted = aligned[55:48];
            align_state = PRESYNC;
            position = 0;
          end
        end
      PRESYNC: begin
        position++;
        if (position == FRAME_WORDS) begin
          aligned = candidate(window, offset);
          if (fas_lanes(aligned) && aligned[55:48] == 8'(noted + 1)) begin
            align_state = SYNC;
            position = 0;
            misses = 0;
            locked = 1;
          end else begin
            align_state = HUNT;
          end
        end
      end
      default: begin
        position = (position + 1) % FRAME_WORDS;
        locked = 1;
        if (position == 0) begin
          if (fas_lanes(candidate(window, offset))) begin
            align_state = SYNC;
            misses = 0;
          end else begin
            align_state = OOF;
            misses++;
            if (misses == 5) begin
              align_state = HUNT;
              locked = 0;
            end
          end
        end
      end
    endcase
    older = rx;
    have_older = 1;

    if (locked && position % ROW_WORDS == 0) begin
      row = position / ROW_WORDS;
      for (int s = 0; s < 4; s++) begin
        m = macro_of(s, row);
        rmw_due[m][(at + 5) % 16] = 1;
        rmw_due[m][(at + 6) % 16] = 1;
      end
    end
  endfunction

  // Readout requested through HIST_ADDR: the core executes the write in cycle X, the
  // cycle that ends with the fourth clk_core edge from the first one after the pclk edge
  // that samples the access phase, and the macro read is due in X+2 or the first later
  // cycle without a read-modify-write of that macro. A pclk edge within a few ps of a
  // clk_core edge may be taken by either, so the read may then come one cycle later.
  bit phase_seen;
  bit request_waiting;
  realtime request_time;
  int request_macro;
  bit readout_pending;
  int readout_macro;
  longint readout_due;
  int readout_slack;

  function automatic void readout_request(int macro, longint first_edge, int slack);
    readout_pending = 1;
    readout_macro = macro;
    readout_due = first_edge + 5;
    readout_slack = slack;
    requested++;
  endfunction

  always @(posedge u_bench.pclk) begin
    if (u_bench.apb_psel === 1'b1 && u_bench.apb_penable === 1'b1 && !phase_seen) begin
      phase_seen = 1;
      if (u_bench.apb_pwrite === 1'b1 && u_bench.apb_paddr[11:2] == REG_HIST_ADDR[11:2]) begin
        request_macro = macro_of(int'(u_bench.apb_pwdata[11:10]), int'(u_bench.apb_pwdata[9:8]));
        if ($realtime - last_rise < EDGE_CLEARANCE && edges > 0) begin
          readout_request(request_macro, edges, 1);
        end else begin
          request_waiting = 1;
          request_time = $realtime;
        end
      end
      if (u_bench.apb_pwrite === 1'b1 && u_bench.apb_paddr[11:2] == REG_CONTROL[11:2] && u_bench.apb_pstrb[0] === 1'b1
          && u_bench.apb_pwdata[0] === 1'b1) begin
        rehunt_written = 1;
      end
    end else if (u_bench.apb_psel !== 1'b1) begin
      phase_seen = 0;
    end
  end

  always @(posedge u_bench.clk_core) begin
    edges++;
    last_rise = $realtime;
    if (request_waiting) begin
      request_waiting = 0;
      readout_request(request_macro, edges, ($realtime - request_time < EDGE_CLEARANCE) ? 1 : 0);
    end

    // the bench's words are counted from the third edge after the reset, as its model does
    if (u_bench.core_rst_n !== 1'b1) begin
      framer_reset();
      released = 0;
    end else if (released < 3) begin
      released++;
    end
    if (released == 3 && u_bench.rx_valid === 1'b1) begin
      framer_word(u_bench.rx_data, edges);
    end
  end

  // Macro gates, cycle by cycle
  logic [MACROS-1:0] gate_enable;
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    assign gate_enable[m] = u_bench.dut.u_history.g_port[m].u_ram_gate.enable
                            || u_bench.dut.u_history.g_port[m].u_ram_gate.test_enable;
  end

  always @(negedge u_bench.clk_core) begin
    longint now;
    bit open;
    bit rmw;
    now = edges + 1;
    if (active) begin
      cycles++;
    end
    for (int m = 0; m < MACROS; m++) begin
      open = gate_enable[m];
      rmw = rmw_due[m][now % 16];
      rmw_due[m][now % 16] = 0;
      if (active) begin
        if (open) begin
          macro_open[m]++;
        end
        if (rmw) begin
          macro_rmw[m]++;
          if (!open) begin
            macro_closed[m]++;
            detail($sformatf("macro %0d closed in cycle %0d of its read-modify-write", m, now));
          end
        end else if (readout_pending && readout_macro == m && now >= readout_due) begin
          if (open) begin
            macro_readout[m]++;
            readout_pending = 0;
          end else if (now >= readout_due + readout_slack) begin
            macro_closed[m]++;
            readout_pending = 0;
            detail($sformatf("macro %0d closed in cycle %0d, when its readout was due", m, now));
          end
        end else if (open) begin
          macro_idle[m]++;
          detail($sformatf("macro %0d open in cycle %0d without an access", m, now));
        end
      end
    end
  end

  // Counter and local gates
  for (genvar s = 0; s < 4; s++) begin : g_counter
    always @(negedge u_bench.clk_core) begin
      if (active && (u_bench.dut.g_slice[s].u_slice_monitor.u_counter_gate.enable
                     || u_bench.dut.g_slice[s].u_slice_monitor.u_counter_gate.test_enable)) begin
        counter_open[s]++;
      end
    end
  end

  always @(negedge u_bench.clk_core) begin
    if (active && (u_bench.dut.u_history.u_change_map_gate.enable || u_bench.dut.u_history.u_change_map_gate.test_enable)) begin
      local_open[0]++;
    end
    if (active && (u_bench.dut.u_csr_core.u_aligner_count_gate.enable || u_bench.dut.u_csr_core.u_aligner_count_gate.test_enable)) begin
      local_open[1]++;
    end
  end

  initial begin
    want_readouts = $test$plusargs("readouts");
    framer_reset();
    released = 0;
    edges = 0;
    last_rise = 0;
    for (int m = 0; m < MACROS; m++)
      for (int i = 0; i < 16; i++)
        rmw_due[m][i] = 0;
  end

  // Report
  final begin
    int failures;
    real share;
    string names [LOCAL_GATES] = '{"u_history.u_change_map_gate", "u_csr_core.u_aligner_count_gate"};

    failures = 0;
    $display("GATE ACTIVITY cycles %0d (core out of reset, functional mode), readouts requested %0d", cycles, requested);
    if (cycles < 5000) begin
      $display("GATE ACTIVITY FAIL: the run had %0d cycles, too few to judge", cycles);
      failures++;
    end
    if (rehunt_written) begin
      $display("GATE ACTIVITY FAIL: the run wrote CONTROL.rehunt, whose cycle the check does not follow");
      failures++;
    end
    if (readout_pending) begin
      $display("GATE ACTIVITY FAIL: a readout of macro %0d due in cycle %0d was still open at the end", readout_macro, readout_due);
      failures++;
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %2d open %6d read-modify-write %6d readout %4d open without access %5d closed in access %5d",
               m, macro_open[m], macro_rmw[m], macro_readout[m], macro_idle[m], macro_closed[m]);
      if (macro_idle[m] != 0 || macro_closed[m] != 0 || macro_rmw[m] == 0 || (want_readouts && macro_readout[m] == 0)) begin
        failures++;
      end
    end
    for (int s = 0; s < 4; s++) begin
      share = real'(counter_open[s]) / real'(cycles);
      $display("slice %0d counter gate open %5d (%.2f%% of cycles)", s, counter_open[s], 100.0 * share);
      if (share > COUNTER_SHARE_LIMIT || counter_open[s] == 0) begin
        failures++;
      end
    end
    for (int g = 0; g < LOCAL_GATES; g++) begin
      share = real'(local_open[g]) / real'(cycles);
      $display("%s open %5d (%.2f%% of cycles)", names[g], local_open[g], 100.0 * share);
      if (share > COUNTER_SHARE_LIMIT) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("GATE ACTIVITY PASS");
    end else begin
      $display("GATE ACTIVITY FAIL: %0d gates open beyond their accesses or limits", failures);
    end
  end

endmodule
