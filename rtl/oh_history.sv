// Overhead history: macro (s, r) keeps row r's 16 overhead bytes of slice s for every MFAS.
// At a locked overhead word the four macros of that row are read at each slice's expected
// MFAS while the slice's bytes go into its new-word register; the next cycle compares the
// old and new bytes, sets the change maps and writes the new word back. A primed flag per
// slice keeps stale contents out of the change maps and the TTI acceptance counters.
// With HISTORY_PAIRED, macro (s, p) keeps rows 2p and 2p+1 of slice s in its low and high
// halves, and every write carries the other row's half over from the read of the cycle before.
module oh_history #(
  parameter int TCM_LEVELS = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         tag_valid,
  input  logic         tag_lock,
  input  logic         tag_oh,
  input  logic         tag_sof,
  input  logic         tag_eof,
  input  logic [1:0]   tag_row,
  input  logic [511:0] tag_data,
  input  logic [31:0]  tag_mfas,
  input  logic [3:0]   tag_resync,
  input  logic         ev_lof,
  input  logic         hist_request,
  input  logic [3:0]   hist_macro,
  input  logic [7:0]   hist_mfas,
  output logic         hist_busy,
  output logic [127:0] hist_data,
  input  logic [255:0] change_clear,
  output logic [255:0] change_map,
  output logic [15:0]  tti_accepted,
  output logic [3:0]   primed,
  output logic [3:0]   ev_change,
  output logic [3:0]   ev_tti_accepted
);

  localparam int TRACKERS = 2 + TCM_LEVELS;

  // TTI byte of each tracker: SM r0 c7, PM r2 c9, TCM1 r2 c6, TCM2 r2 c3
  localparam logic [1:0] TTI_ROW [4] = '{2'd0, 2'd2, 2'd2, 2'd2};
  localparam int TTI_BYTE [4] = '{7, 9, 6, 3};

`ifdef HISTORY_PAIRED
  logic [7:0]   ram_enable;
  logic [7:0]   ram_clk;
  logic [7:0]   ram_write;
  logic [7:0]   ram_address [8];
  logic [255:0] ram_write_data [8];
  logic [255:0] ram_read_data [8];
`else

  logic [15:0]  ram_enable;
  logic [15:0]  ram_clk;
  logic [15:0]  ram_write;
  logic [7:0]   ram_address [16];
  logic [127:0] ram_write_data [16];
  logic [127:0] ram_read_data [16];
`endif

  logic         compare_valid;
  logic [1:0]   compare_row;
  logic [7:0]   write_address [4];
  logic [127:0] new_word [4];
  logic [127:0] old_word [4];
  logic [15:0]  byte_flag [4];

`ifdef HISTORY_PAIRED
  logic [7:0]   rmw_busy;
`else
  logic [15:0]  rmw_busy;
`endif
  logic [3:0]   pending_macro;
  logic [7:0]   pending_mfas;
  logic         hist_issue;
  logic         hist_inflight;
  logic [3:0]   inflight_macro;
  logic         hist_clk;
  logic         change_map_clk;

  logic [3:0]   priming;
  logic [3:0]   tti_changed [4];
  logic [1:0]   tti_count [4][4];
  logic [1:0]   tti_count_next [4][4];
  logic [3:0]   tti_accepted_next [4];

  // RMW timing, shared by all slices
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
      compare_row <= 2'd0;
    end else begin
      compare_valid <= tag_oh;
      if (tag_oh) begin
        compare_row <= tag_row;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic new_word_clk;
    logic [127:0] new_word_held;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address[s] <= 8'd0;
      end else if (tag_oh) begin
        write_address[s] <= tag_mfas[8*s +: 8];
      end
    end

    // new-word register, gated by the overhead word
    clock_gate u_new_word_gate (
      .clk         (clk),
      .enable      (tag_oh | rst),
      .test_enable (scan_en),
      .gated_clk   (new_word_clk)
    );

    always_ff @(posedge new_word_clk) begin
      new_word_held <= tag_data[128*s +: 128];
    end

    assign new_word[s] = new_word_held;

`ifdef HISTORY_PAIRED
    logic [127:0] row_word [4];

    // Keep this compare flat too: one 4:1 select over the four row halves of the slice.
    assign row_word[0] = ram_read_data[2*s][127:0];
    assign row_word[1] = ram_read_data[2*s][255:128];
    assign row_word[2] = ram_read_data[2*s + 1][127:0];
    assign row_word[3] = ram_read_data[2*s + 1][255:128];
    assign old_word[s] = row_word[compare_row];
`else
    // Keep this compare flat, because the macro's clock-to-output takes a quarter of the cycle.
    assign old_word[s] = ram_read_data[4*s + int'(compare_row)];
`endif

    for (genvar c = 0; c < 16; c++) begin : g_byte
      assign byte_flag[s][c] = compare_valid & primed[s] & (|(old_word[s][8*c +: 8] ^ new_word[s][8*c +: 8]));
    end
  end

`ifdef HISTORY_PAIRED
  // macro ports, rows 2p and 2p+1 of a slice in macro 2s + p
  for (genvar m = 0; m < 8; m++) begin : g_port
    localparam int SLICE = m / 2;
    localparam logic PAIR = 1'(m % 2);

    logic rmw_read;
    logic rmw_write;
    logic write_high;

    assign rmw_read = tag_oh & (tag_row[1] == PAIR);
    assign rmw_write = compare_valid & (compare_row[1] == PAIR);
    assign rmw_busy[m] = rmw_read | rmw_write;

    assign ram_enable[m] = rmw_busy[m] | (hist_issue & (pending_macro[3:1] == 3'(m)));
    assign ram_write[m] = rmw_write;

    // Both rows and the readout open this gate.
    clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (ram_enable[m] | rst),
      .test_enable (scan_en),
      .gated_clk   (ram_clk[m])
    );

    // The half select has a register of its own in each macro, so its 256 loads stay off
    // compare_row, which has little slack to the change flags.
    always_ff @(posedge clk) begin
      if (rmw_read) begin
        write_high <= tag_row[0];
      end
    end

    // The macro has no write mask, so the other row's half is written back from the read of
    // the cycle before. Its output still holds that read, since the gate gives no edge between.
    assign ram_write_data[m][127:0] = write_high ? ram_read_data[m][127:0] : new_word[SLICE];
    assign ram_write_data[m][255:128] = write_high ? new_word[SLICE] : ram_read_data[m][255:128];

    always_comb begin
      if (rmw_write) begin
        ram_address[m] = write_address[SLICE];
      end else if (rmw_read) begin
        ram_address[m] = tag_mfas[8*SLICE +: 8];
      end else begin
        ram_address[m] = pending_mfas;
      end
    end
  end

  // macros
  history_ram u_ram_s0_p0 (.clk(ram_clk[0]), .enable(ram_enable[0]), .write(ram_write[0]), .address(ram_address[0]), .write_data(ram_write_data[0]), .read_data(ram_read_data[0]));
  history_ram u_ram_s0_p1 (.clk(ram_clk[1]), .enable(ram_enable[1]), .write(ram_write[1]), .address(ram_address[1]), .write_data(ram_write_data[1]), .read_data(ram_read_data[1]));
  history_ram u_ram_s1_p0 (.clk(ram_clk[2]), .enable(ram_enable[2]), .write(ram_write[2]), .address(ram_address[2]), .write_data(ram_write_data[2]), .read_data(ram_read_data[2]));
  history_ram u_ram_s1_p1 (.clk(ram_clk[3]), .enable(ram_enable[3]), .write(ram_write[3]), .address(ram_address[3]), .write_data(ram_write_data[3]), .read_data(ram_read_data[3]));
  history_ram u_ram_s2_p0 (.clk(ram_clk[4]), .enable(ram_enable[4]), .write(ram_write[4]), .address(ram_address[4]), .write_data(ram_write_data[4]), .read_data(ram_read_data[4]));
  history_ram u_ram_s2_p1 (.clk(ram_clk[5]), .enable(ram_enable[5]), .write(ram_write[5]), .address(ram_address[5]), .write_data(ram_write_data[5]), .read_data(ram_read_data[5]));
  history_ram u_ram_s3_p0 (.clk(ram_clk[6]), .enable(ram_enable[6]), .write(ram_write[6]), .address(ram_address[6]), .write_data(ram_write_data[6]), .read_data(ram_read_data[6]));
  history_ram u_ram_s3_p1 (.clk(ram_clk[7]), .enable(ram_enable[7]), .write(ram_write[7]), .address(ram_address[7]), .write_data(ram_write_data[7]), .read_data(ram_read_data[7]));
`else
  // macro ports
  for (genvar m = 0; m < 16; m++) begin : g_port
    localparam int SLICE = m / 4;
    localparam logic [1:0] ROW = 2'(m % 4);

    logic rmw_read;
    logic rmw_write;

    assign rmw_read = tag_oh & (tag_row == ROW);
    assign rmw_write = compare_valid & (compare_row == ROW);
    assign rmw_busy[m] = rmw_read | rmw_write;

    assign ram_enable[m] = rmw_busy[m] | (hist_issue & (pending_macro == 4'(m)));
    assign ram_write[m] = rmw_write;

    // The macro sees a clock edge only in the cycles in which it is read or written.
    // Its enable comes from registers of this unit through a few gates, so it arrives
    // in time although the macro clock pins are scheduled early.
    clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (ram_enable[m] | rst),
      .test_enable (scan_en),
      .gated_clk   (ram_clk[m])
    );
    assign ram_write_data[m] = new_word[SLICE];

    always_comb begin
      if (rmw_write) begin
        ram_address[m] = write_address[SLICE];
      end else if (rmw_read) begin
        ram_address[m] = tag_mfas[8*SLICE +: 8];
      end else begin
        ram_address[m] = pending_mfas;
      end
    end
  end

  // macros
  history_ram u_ram_s0_r0 (.clk(ram_clk[0]), .enable(ram_enable[0]), .write(ram_write[0]), .address(ram_address[0]), .write_data(ram_write_data[0]), .read_data(ram_read_data[0]));
  history_ram u_ram_s0_r1 (.clk(ram_clk[1]), .enable(ram_enable[1]), .write(ram_write[1]), .address(ram_address[1]), .write_data(ram_write_data[1]), .read_data(ram_read_data[1]));
  history_ram u_ram_s0_r2 (.clk(ram_clk[2]), .enable(ram_enable[2]), .write(ram_write[2]), .address(ram_address[2]), .write_data(ram_write_data[2]), .read_data(ram_read_data[2]));
  history_ram u_ram_s0_r3 (.clk(ram_clk[3]), .enable(ram_enable[3]), .write(ram_write[3]), .address(ram_address[3]), .write_data(ram_write_data[3]), .read_data(ram_read_data[3]));
  history_ram u_ram_s1_r0 (.clk(ram_clk[4]), .enable(ram_enable[4]), .write(ram_write[4]), .address(ram_address[4]), .write_data(ram_write_data[4]), .read_data(ram_read_data[4]));
  history_ram u_ram_s1_r1 (.clk(ram_clk[5]), .enable(ram_enable[5]), .write(ram_write[5]), .address(ram_address[5]), .write_data(ram_write_data[5]), .read_data(ram_read_data[5]));
  history_ram u_ram_s1_r2 (.clk(ram_clk[6]), .enable(ram_enable[6]), .write(ram_write[6]), .address(ram_address[6]), .write_data(ram_write_data[6]), .read_data(ram_read_data[6]));
  history_ram u_ram_s1_r3 (.clk(ram_clk[7]), .enable(ram_enable[7]), .write(ram_write[7]), .address(ram_address[7]), .write_data(ram_write_data[7]), .read_data(ram_read_data[7]));
  history_ram u_ram_s2_r0 (.clk(ram_clk[8]), .enable(ram_enable[8]), .write(ram_write[8]), .address(ram_address[8]), .write_data(ram_write_data[8]), .read_data(ram_read_data[8]));
  history_ram u_ram_s2_r1 (.clk(ram_clk[9]), .enable(ram_enable[9]), .write(ram_write[9]), .address(ram_address[9]), .write_data(ram_write_data[9]), .read_data(ram_read_data[9]));
  history_ram u_ram_s2_r2 (.clk(ram_clk[10]), .enable(ram_enable[10]), .write(ram_write[10]), .address(ram_address[10]), .write_data(ram_write_data[10]), .read_data(ram_read_data[10]));
  history_ram u_ram_s2_r3 (.clk(ram_clk[11]), .enable(ram_enable[11]), .write(ram_write[11]), .address(ram_address[11]), .write_data(ram_write_data[11]), .read_data(ram_read_data[11]));
  history_ram u_ram_s3_r0 (.clk(ram_clk[12]), .enable(ram_enable[12]), .write(ram_write[12]), .address(ram_address[12]), .write_data(ram_write_data[12]), .read_data(ram_read_data[12]));
  history_ram u_ram_s3_r1 (.clk(ram_clk[13]), .enable(ram_enable[13]), .write(ram_write[13]), .address(ram_address[13]), .write_data(ram_write_data[13]), .read_data(ram_read_data[13]));
  history_ram u_ram_s3_r2 (.clk(ram_clk[14]), .enable(ram_enable[14]), .write(ram_write[14]), .address(ram_address[14]), .write_data(ram_write_data[14]), .read_data(ram_read_data[14]));
  history_ram u_ram_s3_r3 (.clk(ram_clk[15]), .enable(ram_enable[15]), .write(ram_write[15]), .address(ram_address[15]), .write_data(ram_write_data[15]), .read_data(ram_read_data[15]));
`endif

  // change maps, set wins over W1C
  // A map changes only at a compare or a clear, so its clock is gated by those.
  clock_gate u_change_map_gate (
    .clk         (clk),
    .enable      (compare_valid | (|change_clear) | rst),
    .test_enable (scan_en),
    .gated_clk   (change_map_clk)
  );

  always_ff @(posedge change_map_clk) begin
    if (rst) begin
      change_map <= '0;
    end else begin
      for (int m = 0; m < 16; m++) begin
        change_map[16*m +: 16] <= (change_map[16*m +: 16] & ~change_clear[16*m +: 16]) | (byte_flag[m/4] & {16{compare_row == 2'(m % 4)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_change <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        ev_change[s] <= |byte_flag[s];
      end
    end
  end

  // primed flag per slice
  always_ff @(posedge clk) begin
    if (rst | ev_lof | (tag_valid & ~tag_lock)) begin
      primed <= 4'd0;
      priming <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (tag_sof & tag_resync[s]) begin
          primed[s] <= 1'b0;
          priming[s] <= (tag_mfas[8*s +: 8] == 8'd0);
        end else if (tag_sof & ~primed[s] & ~priming[s] & (tag_mfas[8*s +: 8] == 8'd0)) begin
          priming[s] <= 1'b1;
        end else if (tag_eof & priming[s] & (tag_mfas[8*s +: 8] == 8'hFF)) begin
          primed[s] <= 1'b1;
          priming[s] <= 1'b0;
        end
      end
    end
  end

  // TTI acceptance, decided at the end of the frame with MFAS 255
  // The decision reads only the registered change flags: the last TTI compare (row 2)
  // is hundreds of cycles before word 955, and this keeps the macro path short.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 4; k++) begin
        tti_count_next[s][k] = tti_count[s][k];
        if (k >= TRACKERS || !primed[s]) begin
          tti_count_next[s][k] = 2'd0;
        end else if (tag_eof && tag_mfas[8*s +: 8] == 8'hFF) begin
          if (tti_changed[s][k]) begin
            tti_count_next[s][k] = 2'd0;
          end else if (tti_count[s][k] != 2'd2) begin
            tti_count_next[s][k] = tti_count[s][k] + 2'd1;
          end
        end
        tti_accepted_next[s][k] = (tti_count_next[s][k] == 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        tti_changed[s] <= 4'd0;
        for (int k = 0; k < 4; k++) begin
          tti_count[s][k] <= 2'd0;
        end
      end
      ev_tti_accepted <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 4; k++) begin
          tti_count[s][k] <= tti_count_next[s][k];
          if (!primed[s] || (tag_eof && tag_mfas[8*s +: 8] == 8'hFF)) begin
            tti_changed[s][k] <= 1'b0;
          end else if (byte_flag[s][TTI_BYTE[k]] && compare_row == TTI_ROW[k]) begin
            tti_changed[s][k] <= 1'b1;
          end
        end
        ev_tti_accepted[s] <= |(tti_accepted_next[s] & ~tti_accepted[4*s +: 4]);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_accepted
    for (genvar k = 0; k < 4; k++) begin : g_tracker
      assign tti_accepted[4*s + k] = (tti_count[s][k] == 2'd2);
    end
  end

  // software read in an idle cycle of the macro
`ifdef HISTORY_PAIRED
  assign hist_issue = hist_busy & ~hist_inflight & ~hist_request & ~rmw_busy[pending_macro[3:1]];
`else
  assign hist_issue = hist_busy & ~hist_inflight & ~hist_request & ~rmw_busy[pending_macro];
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      hist_busy <= 1'b0;
      hist_inflight <= 1'b0;
      pending_macro <= 4'd0;
      pending_mfas <= 8'd0;
      inflight_macro <= 4'd0;
    end else begin
      hist_inflight <= hist_issue;
      if (hist_issue) begin
        inflight_macro <= pending_macro;
      end
      if (hist_request) begin
        hist_busy <= 1'b1;
        pending_macro <= hist_macro;
        pending_mfas <= hist_mfas;
      end else if (hist_inflight) begin
        hist_busy <= 1'b0;
      end
    end
  end

  clock_gate u_hist_data_gate (
    .clk         (clk),
    .enable      (hist_inflight | rst),
    .test_enable (scan_en),
    .gated_clk   (hist_clk)
  );

  always_ff @(posedge hist_clk) begin
    if (rst) begin
      hist_data <= '0;
    end else begin
`ifdef HISTORY_PAIRED
      hist_data <= inflight_macro[0] ? ram_read_data[inflight_macro[3:1]][255:128] : ram_read_data[inflight_macro[3:1]][127:0];
`else
      hist_data <= ram_read_data[inflight_macro];
`endif
    end
  end

endmodule
