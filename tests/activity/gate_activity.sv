// Clock gate activity in the testbench's workload: open cycles of each power-saving gate
`timescale 1ns/1ps
module gate_activity;

  localparam int LOCAL_GATES = 2;
`ifdef HISTORY_PAIRED
  localparam int MACROS = 8;
`else
  localparam int MACROS = 16;
`endif
  localparam real COUNTER_SHARE_LIMIT = 0.02;

  dfr_tb u_bench ();

  int cycles;
  int macro_open [MACROS];
  int macro_access [MACROS];
  int macro_idle [MACROS];
  int counter_open [4];
  int local_open [LOCAL_GATES];
  logic active;

  // Enables are sampled mid-cycle: they come from registers, so this is the value that
  // each gate latches for the next rising edge.
  assign active = !u_bench.dut.core_rst && !u_bench.dut.scan_en;

  always @(negedge u_bench.clk_core) begin
    if (active) begin
      cycles++;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    always @(negedge u_bench.clk_core) begin
      if (active) begin
        if (u_bench.dut.u_history.g_port[m].u_ram_gate.enable || u_bench.dut.u_history.g_port[m].u_ram_gate.test_enable) begin
          macro_open[m]++;
          if (!u_bench.dut.u_history.ram_enable[m]) begin
            macro_idle[m]++;
          end
        end
        if (u_bench.dut.u_history.ram_enable[m]) begin
          macro_access[m]++;
        end
      end
    end
  end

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

  // Report
  final begin
    int failures;
    real share;
    string names [LOCAL_GATES] = '{"u_history.u_change_map_gate", "u_csr_core.u_aligner_count_gate"};

    failures = 0;
    $display("GATE ACTIVITY cycles %0d (core out of reset, functional mode)", cycles);
    if (cycles < 5000) begin
      $display("GATE ACTIVITY FAIL: the workload ran %0d cycles, too few to judge", cycles);
      failures++;
    end
    for (int m = 0; m < MACROS; m++) begin
      $display("macro %2d open %5d access %5d open without access %5d", m, macro_open[m], macro_access[m], macro_idle[m]);
      if (macro_idle[m] != 0 || macro_access[m] == 0) begin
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
