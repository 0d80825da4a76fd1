// History readout between the row 2 and row 3 overhead words must not disturb the row 3 compare.
`timescale 1ns/1ps

module history_window_tb;

  localparam int WORDS_PER_ROW = 239;
  localparam int WORDS_PER_FRAME = 956;
  localparam int LOCK_OFFSET = 37;
  localparam logic [7:0] FIRST_MFAS = 8'hFD;
  localparam int READOUTS = 12;
  localparam longint WATCHDOG_CYCLES = 400_000;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] HIST_ADDR = 12'h020;
  localparam logic [11:0] HIST_STATUS = 12'h024;
  localparam logic [11:0] HIST_DATA0 = 12'h028;
  localparam logic [11:0] CHANGE_MAP0 = 12'h080;

  // row 2 and row 3 overhead words as they leave on pl_
  localparam int ROW2_WORD = 2 * WORDS_PER_ROW;
  localparam int ROW3_WORD = 3 * WORDS_PER_ROW;

  // ports
  logic           clk_core = 1'b0;
  logic           core_rst_n = 1'b0;
  logic           pclk = 1'b0;
  logic           presetn = 1'b0;
  logic           scan_clk = 1'b0;
  logic           scan_mode = 1'b0;
  logic           scan_en = 1'b0;
  logic [15:0]    scan_in = '0;
  logic [15:0]    scan_out;
  logic [511:0]   rx_data = '0;
  logic           rx_valid = 1'b0;
  logic [511:0]   pl_data;
  logic           pl_valid;
  logic           pl_sof;
  logic [1:0]     pl_row;
  logic [31:0]    pl_mfas;
  logic           pl_lock;
  logic [527:0]   thru_in = '0;
  logic [527:0]   thru_out;
  logic           bwd_strobe;
  logic [15:0]    bwd_sm_bei;
  logic [3:0]     bwd_sm_bdi;
  logic [15:0]    bwd_pm_bei;
  logic [3:0]     bwd_pm_bdi;
  logic [3:0]     bwd_dmp;
  logic [31:0]    bwd_tcm_bei;
  logic [7:0]     bwd_tcm_bdi;
  logic [7:0]     bwd_dmt;
  logic [11:0]    apb_paddr = '0;
  logic           apb_psel = 1'b0;
  logic           apb_penable = 1'b0;
  logic           apb_pwrite = 1'b0;
  logic [31:0]    apb_pwdata = '0;
  logic [3:0]     apb_pstrb = '0;
  logic [2:0]     apb_pprot = '0;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           irq;

  dfr_top dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .pl_data     (pl_data),
    .pl_valid    (pl_valid),
    .pl_sof      (pl_sof),
    .pl_row      (pl_row),
    .pl_mfas     (pl_mfas),
    .pl_lock     (pl_lock),
    .thru_in     (thru_in),
    .thru_out    (thru_out),
    .bwd_strobe  (bwd_strobe),
    .bwd_sm_bei  (bwd_sm_bei),
    .bwd_sm_bdi  (bwd_sm_bdi),
    .bwd_pm_bei  (bwd_pm_bei),
    .bwd_pm_bdi  (bwd_pm_bdi),
    .bwd_dmp     (bwd_dmp),
    .bwd_tcm_bei (bwd_tcm_bei),
    .bwd_tcm_bdi (bwd_tcm_bdi),
    .bwd_dmt     (bwd_dmt),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq)
  );

  // clocks
  real period_ns = 0.8889;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // pclk phase offset from the core edges
  initial begin
    #3.217;
    forever #5 pclk = ~pclk;
  end

  initial begin
    forever #5 scan_clk = ~scan_clk;
  end

  // overhead contents
  // Every byte repeats each multiframe. Row 3 carries the MFAS in one byte of each slice,
  // and bytes 14 and 15 are equal in every row so that the BIP-8 area of a zero payload has
  // parity 0 and the BIP-8 bytes can stay 0.
  function automatic logic [7:0] overhead_byte(int slice, int row, int lane, logic [7:0] mfas);
    logic [7:0] pattern;
    pattern = 8'((row << 6) | (slice << 4) | ((lane == 15) ? 14 : lane));
    case (row)
      0: begin
        if (lane <= 2) return 8'hF6;
        if (lane <= 5) return 8'h28;
        if (lane == 6) return mfas;
        if (lane == 8 || lane == 9) return 8'h00;
      end
      1: begin
        if (lane == 2) return 8'h00;
      end
      2: begin
        if (lane == 4 || lane == 7 || lane == 10) return 8'h00;
        if (lane == 5 || lane == 8 || lane == 11) return 8'h01;
      end
      default: begin
        if (lane == 3 + slice) return mfas;
      end
    endcase
    return pattern;
  endfunction

  function automatic logic [127:0] overhead_lane(int slice, int row, logic [7:0] mfas);
    logic [127:0] lane_word;
    for (int lane = 0; lane < 16; lane++) begin
      lane_word[8*lane +: 8] = overhead_byte(slice, row, lane, mfas);
    end
    return lane_word;
  endfunction

  function automatic logic [511:0] frame_word(int word, logic [7:0] mfas);
    logic [511:0] data;
    data = '0;
    if (word % WORDS_PER_ROW == 0) begin
      for (int slice = 0; slice < 4; slice++) begin
        data[128*slice +: 128] = overhead_lane(slice, word / WORDS_PER_ROW, mfas);
      end
    end
    return data;
  endfunction

  // line stream
  // Slice 0's FAS starts at byte LOCK_OFFSET of an rx word, so each rx word joins the
  // tail of one aligned word to the head of the next. Inputs change on the falling edge.
  bit           streaming = 1'b0;
  int           stream_word = 0;
  logic [7:0]   stream_mfas = FIRST_MFAS;
  logic [511:0] previous_word = '0;

  always @(negedge clk_core) begin
    logic [511:0] current_word;
    if (streaming) begin
      current_word = frame_word(stream_word, stream_mfas);
      rx_data <= (current_word << (8 * LOCK_OFFSET)) | (previous_word >> (8 * (64 - LOCK_OFFSET)));
      rx_valid <= 1'b1;
      previous_word <= current_word;
      if (stream_word == WORDS_PER_FRAME - 1) begin
        stream_word <= 0;
        stream_mfas <= stream_mfas + 8'd1;
      end else begin
        stream_word <= stream_word + 1;
      end
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // payload position, sampled mid-cycle
  longint     core_cycle = 0;
  int         pl_position = -1;
  logic [31:0] pl_frame_mfas = '0;
  bit         priming_seen = 1'b0;
  bit         multiframe_done = 1'b0;

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!pl_lock) begin
      pl_position <= -1;
    end else if (pl_valid) begin
      if (pl_sof) begin
        pl_position <= 0;
        pl_frame_mfas <= pl_mfas;
        if (pl_mfas[7:0] == 8'h00) begin
          priming_seen <= 1'b1;
        end
      end else if (pl_position >= 0) begin
        pl_position <= pl_position + 1;
        if (priming_seen && pl_position + 1 == WORDS_PER_FRAME - 1 && pl_frame_mfas[7:0] == 8'hFF) begin
          multiframe_done <= 1'b1;
        end
      end
    end
  end

  // checks and verdict
  int errors = 0;

  function automatic void fail(string reason);
    errors++;
    $display("error: %s", reason);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (core_cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog expired after %0d core cycles", core_cycle));
    finish_run();
  end

  // APB master
  // The bench drives and samples on the falling edge, so no input moves at a rising edge.
  int         access_position = 0;
  logic [31:0] access_frame_mfas = '0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    int wait_cycles;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    access_position = pl_position;
    access_frame_mfas = pl_frame_mfas;
    wait_cycles = 0;
    do begin
      @(negedge pclk);
      wait_cycles++;
    end while (!apb_pready && wait_cycles < 200);
    if (!apb_pready) begin
      fail($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      fail($sformatf("write to 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(1'b0, address, 32'h0, data, error);
    if (error) begin
      fail($sformatf("read of 0x%03h ended with pslverr", address));
    end
  endtask

  // history readout
  task automatic read_history(input int macro, input logic [7:0] mfas, output logic [127:0] word);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(HIST_STATUS, data);
      polls++;
    end while (data[0] && polls < 8);
    if (data[0]) begin
      fail($sformatf("HIST_STATUS stays busy after the capture of macro %0d, MFAS 0x%02h", macro, mfas));
    end
    for (int index = 0; index < 4; index++) begin
      apb_read(HIST_DATA0 + 12'(4 * index), data);
      word[32*index +: 32] = data;
    end
  endtask

  // Starts the HIST_ADDR write once pl_ is a little past the row 2 overhead word. The
  // bridge samples the access phase two pclk edges later, about 23 core cycles, and the
  // macro read follows about 6 cycles after that, far from both overhead words.
  task automatic timed_history_write(input int macro, input int offset, output logic [7:0] mfas,
                                     output logic [7:0] frame_mfas, output int position);
    int slice;
    slice = macro / 4;
    repeat (12) @(posedge pclk);
    do begin
      @(posedge pclk);
    end while (pl_position < ROW2_WORD + 20 || pl_position > ROW2_WORD + 40);
    frame_mfas = pl_frame_mfas[8*slice +: 8];
    mfas = frame_mfas + 8'(offset);
    apb_write(HIST_ADDR, {20'h0, 4'(macro), mfas});
    position = access_position;
    if (access_frame_mfas[8*slice +: 8] != frame_mfas
        || position < ROW2_WORD + 4 || position > ROW3_WORD - 24) begin
      fail($sformatf("HIST_ADDR write for macro %0d missed the window (pl_ word %0d)", macro, position));
    end
  endtask

  // test sequence
  logic [31:0] data;
  logic [127:0] history_word;
  logic [127:0] expected_word;
  logic [7:0] readout_mfas;
  logic [7:0] frame_mfas;
  int position;
  int macro;
  int slice;

  initial begin
    $display("history_window_tb: clk_core period %0.4f ns", period_ns);

    // resets
    repeat (20) @(posedge pclk);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    apb_read(ID, data);
    if (data != 32'h0DF4_0203) begin
      fail($sformatf("ID reads 0x%08h", data));
    end

    // lock
    @(negedge clk_core);
    streaming = 1'b1;
    wait (pl_lock);
    apb_read(STATUS, data);
    if (data[2:0] != 3'b110 || data[8:3] != 6'(LOCK_OFFSET)) begin
      fail($sformatf("STATUS reads 0x%08h after lock, expected SYNC at offset %0d", data, LOCK_OFFSET));
    end
    if (errors != 0) begin
      finish_run();
    end

    // priming multiframe
    wait (multiframe_done);
    repeat (4) @(posedge pclk);
    apb_read(STATUS, data);
    if (data[15:12] != 4'hF) begin
      fail($sformatf("primed flags read 0x%01h after the priming multiframe", data[15:12]));
    end
    apb_read(INT_STATUS, data);
    if (data[7:4] != 4'h0) begin
      fail($sformatf("INT_STATUS reads 0x%08h before any readout", data));
    end
    for (int index = 0; index < 8; index++) begin
      apb_read(CHANGE_MAP0 + 12'(4 * index), data);
      if (data != 32'h0) begin
        fail($sformatf("CHANGE_MAP%0d reads 0x%08h before any readout", index, data));
      end
    end

    // readouts in the row 2 to row 3 window
    // Every other readout goes to slice 0's row 3 macro, the rest to the other slices.
    for (int readout = 0; readout < READOUTS; readout++) begin
      slice = (readout % 2 == 0) ? 0 : ((readout / 2) % 3) + 1;
      macro = 4 * slice + 3;
      timed_history_write(macro, 1 + (readout * 97) % 255, readout_mfas, frame_mfas, position);
      read_history(macro, readout_mfas, history_word);
      expected_word = overhead_lane(slice, 3, readout_mfas);
      $display("readout %0d: macro %0d, MFAS 0x%02h in frame 0x%02h, access at pl_ word %0d",
               readout, macro, readout_mfas, frame_mfas, position);
      if (history_word !== expected_word) begin
        fail($sformatf("macro %0d at MFAS 0x%02h reads %032h, expected %032h",
                       macro, readout_mfas, history_word, expected_word));
      end
    end

    // change maps and interrupt after the last row 3 compare
    wait (pl_position == 100);
    apb_read(INT_STATUS, data);
    if (data[7:4] != 4'h0) begin
      fail($sformatf("INT_STATUS reads 0x%08h, change flagged for slices 0x%01h", data, data[7:4]));
    end
    for (int index = 0; index < 8; index++) begin
      apb_read(CHANGE_MAP0 + 12'(4 * index), data);
      if (data != 32'h0) begin
        fail($sformatf("CHANGE_MAP%0d reads 0x%08h (macro %0d 0x%04h, macro %0d 0x%04h)",
                       index, data, 2 * index, data[15:0], 2 * index + 1, data[31:16]));
      end
    end
    apb_read(STATUS, data);
    if (data[2:0] != 3'b110 || data[15:12] != 4'hF) begin
      fail($sformatf("STATUS reads 0x%08h at the end, expected lock and every slice primed", data));
    end

    finish_run();
  end

endmodule
