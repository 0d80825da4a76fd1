// Delay measurement against a restart, a constant far end and late echoes, the last locked row 2 word
// at a rehunt, and defect persistence across a core reset.
`timescale 1ns/1ps

module monitor_rules_tb;

  localparam int WORDS_PER_ROW = 239;
  localparam int WORDS_PER_FRAME = 956;
  localparam int ROW2_WORD = 2 * WORDS_PER_ROW;
  localparam int LOCK_OFFSET = 37;
  localparam logic [7:0] FIRST_MFAS = 8'hFD;
  localparam int LOOP_FRAMES = 4;
  localparam longint WATCHDOG_CYCLES = 100_000;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] INT_STATUS = 12'h00C;
  localparam logic [11:0] CNT_SNAP = 12'h014;
  localparam logic [11:0] DM_CONTROL = 12'h018;
  localparam logic [11:0] DEFECTS = 12'h0A4;

  // slice registers, at 0x100 + 0x80 x slice, TCM ones + 0x10 x level
  localparam logic [11:0] PM_BIP = 12'h010;
  localparam logic [11:0] PM_BEI = 12'h014;
  localparam logic [11:0] TCM_BIP = 12'h020;
  localparam logic [11:0] TCM_BEI = 12'h024;
  localparam logic [11:0] TCM_BIAE = 12'h028;
  localparam logic [11:0] TCM_IAE = 12'h02C;
  localparam logic [11:0] DM_PATH = 12'h060;
  localparam logic [11:0] DM_TCM0 = 12'h064;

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

  // far end and impairments
  // The far end sends back every DM bit LOOP_FRAMES frames after the strobe that sent it, or a
  // constant 1. In frame inverted_echo_frame it sends back every bit inverted.
  int          tcm_levels = 0;
  bit          far_end_constant = 1'b0;
  logic [11:0] dm_sent [LOOP_FRAMES] = '{default: '0};
  int          inverted_echo_frame = -1;
  int          impaired_frame = -1;
  int          defect_from_frame = -1;
  logic [2:0]  defect_tcm_stat = 3'b000;

  function automatic logic [7:0] dm_byte(int slice, int frame);
    logic [11:0] echo;
    logic [7:0] value;
    echo = far_end_constant ? '1 : dm_sent[LOOP_FRAMES - 1];
    if (frame == inverted_echo_frame) begin
      echo = ~echo;
    end
    value = '0;
    value[1] = echo[slice];
    for (int level = 0; level < tcm_levels; level++) begin
      value[7 - level] = echo[4 + 4 * level + slice];
    end
    return value;
  endfunction

  // Frame impaired_frame is the third with path AIS (STAT 111) in slice 0 and with open
  // connections (STAT 000) on every TCM level of slice 1. Its row 2 word gives each path and
  // TCM counter of the two slices something to count, so a word that is dropped shows.
  // From defect_from_frame on, every slice sends path STAT 111 and defect_tcm_stat on every
  // TCM level.
  function automatic logic [7:0] row2_byte(int slice, int lane, int frame);
    bit counted;
    bit defect_frame;
    int level;
    if (defect_from_frame >= 0 && frame >= defect_from_frame) begin
      case (lane)
        5, 8: return {5'b00000, defect_tcm_stat};
        11: return 8'h07;
        default: return 8'h00;
      endcase
    end
    counted = frame == impaired_frame;
    defect_frame = frame >= impaired_frame - 2 && frame <= impaired_frame;
    level = (lane < 6) ? 1 : 0;
    case (lane)
      // TCM BIP-8 and status
      4, 7: return (slice == 1 && counted) ? 8'h0F >> level : 8'h00;
      5, 8: begin
        if (slice == 0 && counted) return {4'(3 + level), 4'b0010};
        if (slice == 1 && counted) return 8'hB0;
        if (slice == 1 && defect_frame) return 8'h00;
        return 8'h01;
      end
      // path BIP-8 and status
      10: return (slice == 0 && counted) ? 8'h0F : 8'h00;
      11: begin
        if (slice == 0 && counted) return 8'h57;
        if (slice == 0 && defect_frame) return 8'h07;
        return 8'h01;
      end
      default: return 8'h00;
    endcase
  endfunction

  // Every byte outside the overhead fields is 0, so the BIP-8 area has parity 0.
  function automatic logic [7:0] overhead_byte(int slice, int row, int lane, int frame, logic [7:0] mfas);
    case (row)
      0: begin
        if (lane <= 2) return 8'hF6;
        if (lane <= 5) return 8'h28;
        if (lane == 6) return mfas;
      end
      1: begin
        if (lane == 2) return dm_byte(slice, frame);
      end
      2: begin
        return row2_byte(slice, lane, frame);
      end
      default: ;
    endcase
    return 8'h00;
  endfunction

  function automatic logic [511:0] frame_word(int word, int frame, logic [7:0] mfas);
    logic [511:0] data;
    data = '0;
    if (word % WORDS_PER_ROW == 0 && word < 3 * WORDS_PER_ROW) begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int lane = 0; lane < 16; lane++) begin
          data[128*slice + 8*lane +: 8] = overhead_byte(slice, word / WORDS_PER_ROW, lane, frame, mfas);
        end
      end
    end
    return data;
  endfunction

  // line stream and port monitor, on the falling edge
  // Slice 0's FAS starts at byte LOCK_OFFSET of an rx word, so each rx word joins the tail of
  // one aligned word to the head of the next, and rx word 479 completes the row 2 word. The
  // stream can stop before that word of hold_frame and send it in release_cycle.
  longint       cycle = 0;
  bit           streaming = 1'b0;
  int           stream_frame = 0;
  int           stream_word = 0;
  logic [7:0]   stream_mfas = FIRST_MFAS;
  logic [511:0] previous_word = '0;
  int           hold_frame = -1;
  longint       release_cycle = -1;
  bit           stream_held = 1'b0;

  int           pl_position = -1;
  longint       row2_cycle = -1;
  int           locked_checks = 0;
  longint       lock_fall_cycle = -1;
  logic         lock_last = 1'b0;
  int           frame_strobes = 0;

  always @(negedge clk_core) begin
    logic [511:0] current_word;
    cycle++;

    // ports in this cycle
    if (!pl_lock) begin
      pl_position = -1;
    end else if (pl_valid) begin
      if (pl_sof) begin
        pl_position = 0;
      end else if (pl_position >= 0) begin
        pl_position++;
      end
      if (pl_position == ROW2_WORD) begin
        row2_cycle = cycle;
        locked_checks++;
      end
    end
    if (lock_last && !pl_lock) begin
      lock_fall_cycle = cycle;
    end
    lock_last = pl_lock;
    if (bwd_strobe && pl_lock) begin
      frame_strobes++;
      for (int index = LOOP_FRAMES - 1; index > 0; index--) begin
        dm_sent[index] = dm_sent[index - 1];
      end
      dm_sent[0] = {bwd_dmt, bwd_dmp};
    end

    // rx word of this cycle
    stream_held = streaming && stream_frame == hold_frame && stream_word == ROW2_WORD + 1
                  && (release_cycle < 0 || cycle < release_cycle);
    if (streaming && !stream_held) begin
      if (stream_frame == hold_frame && stream_word == ROW2_WORD + 1) begin
        hold_frame = -1;
        release_cycle = -1;
      end
      current_word = frame_word(stream_word, stream_frame, stream_mfas);
      rx_data = (current_word << (8 * LOCK_OFFSET)) | (previous_word >> (8 * (64 - LOCK_OFFSET)));
      rx_valid = 1'b1;
      previous_word = current_word;
      if (stream_word == WORDS_PER_FRAME - 1) begin
        stream_word = 0;
        stream_frame++;
        stream_mfas++;
      end else begin
        stream_word++;
      end
    end else begin
      rx_valid = 1'b0;
    end
  end

  // core edges, for timing an access
  realtime last_rise_ns = 0.0;
  realtime rise_period_ns = 1.0;
  longint  last_rise_cycle = 0;

  always @(posedge clk_core) begin
    rise_period_ns = $realtime - last_rise_ns;
    last_rise_ns = $realtime;
    last_rise_cycle = cycle;
  end

  // The cycle that ends with the first core edge after time at
  function automatic longint cycle_ending_after(realtime at);
    return last_rise_cycle + longint'($floor((at - last_rise_ns) / rise_period_ns)) + 1;
  endfunction

  function automatic bit near_core_edge(realtime at);
    real phase;
    phase = (at - last_rise_ns) / rise_period_ns;
    phase = phase - $floor(phase);
    return phase < 0.02 || phase > 0.98;
  endfunction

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
    wait (cycle >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog expired after %0d core cycles", cycle));
    finish_run();
  end

  // APB master
  // The bench drives and samples on the falling edge, so no input moves at a rising edge.
  int access_position = 0;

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

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data, expected));
    end
  endtask

  function automatic logic [11:0] slice_register(int slice, logic [11:0] offset);
    return 12'h100 + 12'(slice * 12'h080) + offset;
  endfunction

  // Writes once pl_ is at the given word, so the core takes it before the frame's strobe.
  task automatic write_at_word(input logic [11:0] address, input logic [31:0] data, input int word);
    int strobes;
    wait (pl_position == word);
    strobes = frame_strobes;
    apb_write(address, data);
    if (frame_strobes != strobes || access_position < word || access_position > ROW2_WORD - 100) begin
      fail($sformatf("write to 0x%03h at pl_ word %0d missed its frame", address, access_position));
    end
  endtask

  // delay measurement
  logic [31:0] originate;

  // Reads both measurements and their interrupt bits between a frame strobe and the next.
  task automatic expect_measurements(input bit done, input string frame);
    logic [31:0] expected;
    int strobes;
    expected = done ? 32'h8000_0000 | LOOP_FRAMES : 32'h0;
    wait (pl_position == ROW2_WORD + 40);
    strobes = frame_strobes;
    expect_register(slice_register(0, DM_PATH), expected, {"DM_PATH of slice 0 after the strobe of ", frame});
    if (tcm_levels > 0) begin
      expect_register(slice_register(1, DM_TCM0), expected,
                      {"DM_TCM of slice 1, level 0, after the strobe of ", frame});
    end
    expect_register(INT_STATUS, (done && tcm_levels > 0) ? 32'h0000_3000 : (done ? 32'h0000_1000 : 32'h0),
                    {"INT_STATUS after the strobe of ", frame});
    if (frame_strobes != strobes) begin
      fail({"reads after the strobe of ", frame, " ran into the next strobe"});
    end
  endtask

  task automatic expect_sent(input logic bit_value, input string frame);
    if (bwd_dmp[0] !== bit_value || (tcm_levels > 0 && bwd_dmt[1] !== bit_value)) begin
      fail($sformatf("strobe of %s sends DMp %b and DMt %b, expected %b", frame, bwd_dmp[0], bwd_dmt[1], bit_value));
    end
  endtask

  // Start in frame f and again about 200 words into f+1. The echo of f+1's toggle arrives in
  // f+1+LOOP_FRAMES, and that strobe alone ends the count.
  task automatic test_restart();
    int first;
    apb_write(DM_CONTROL, originate);
    repeat (7) @(posedge bwd_strobe);
    apb_write(INT_STATUS, 32'h00FF_FFFF);
    write_at_word(DM_CONTROL, originate | originate << 16, 200);
    first = frame_strobes + 1;
    wait (frame_strobes == first);
    expect_sent(1'b1, "f");
    write_at_word(DM_CONTROL, originate | originate << 16, 200);
    for (int frame = 1; frame <= LOOP_FRAMES + 2; frame++) begin
      wait (frame_strobes == first + frame);
      if (frame == 1) begin
        expect_sent(1'b0, "f+1");
      end
      expect_measurements(frame >= LOOP_FRAMES + 1, $sformatf("f+%0d", frame));
    end
  endtask

  // A far end that already sends the new dm_tx must not end the count.
  task automatic test_constant();
    int first;
    far_end_constant = 1'b1;
    apb_write(DM_CONTROL, originate);
    repeat (3) @(posedge bwd_strobe);
    apb_write(INT_STATUS, 32'h00FF_FFFF);
    write_at_word(DM_CONTROL, originate | originate << 16, 200);
    first = frame_strobes + 1;
    wait (frame_strobes == first);
    expect_sent(1'b1, "f");
    for (int frame = 0; frame <= LOOP_FRAMES + 2; frame++) begin
      wait (frame_strobes == first + frame);
      expect_measurements(1'b0, $sformatf("f+%0d", frame));
    end
  endtask

  // every slice's path and TCM levels
  logic [31:0] every_originate;

  task automatic expect_every_measurement(input logic [31:0] expected, input string when);
    for (int slice = 0; slice < 4; slice++) begin
      expect_register(slice_register(slice, DM_PATH), expected, $sformatf("DM_PATH of slice %0d %s", slice, when));
      for (int level = 0; level < tcm_levels; level++) begin
        expect_register(slice_register(slice, DM_TCM0 + 12'(4 * level)), expected,
                        $sformatf("DM_TCM of slice %0d, level %0d, %s", slice, level, when));
      end
    end
  endtask

  task automatic expect_every_sent(input logic bit_value, input string frame);
    logic [11:0] sent;
    sent = {bwd_dmt, bwd_dmp} & every_originate[11:0];
    if (sent !== (bit_value ? every_originate[11:0] : 12'h000)) begin
      fail($sformatf("strobe of %s sends DM bits 0x%03h, expected every one %b", frame, sent, bit_value));
    end
  endtask

  // Every measurement completes after LOOP_FRAMES. The far end then inverts one frame's echo,
  // so the received bit leaves dm_tx and comes back, which must neither complete a measurement
  // again nor set its interrupt. A second start is aborted by clearing originate before its
  // echo, and setting originate again must not let a later echo complete it either.
  task automatic test_after_done();
    int first;
    apb_write(INT_STATUS, 32'h00FF_FFFF);
    write_at_word(DM_CONTROL, every_originate | every_originate << 16, 200);
    first = frame_strobes + 1;
    wait (frame_strobes == first);
    expect_every_sent(1'b1, "f");
    wait (frame_strobes == first + LOOP_FRAMES);
    wait (pl_position == ROW2_WORD + 40);
    expect_every_measurement(32'h8000_0000 | LOOP_FRAMES, "after the echo");
    expect_register(INT_STATUS, 32'h0000_F000, "INT_STATUS after the echo");
    apb_write(INT_STATUS, 32'h0000_F000);
    expect_register(INT_STATUS, 32'h0, "INT_STATUS after its DM-done bits are cleared");

    // echo inverted for one frame
    inverted_echo_frame = stream_frame + 1;
    wait (stream_frame == inverted_echo_frame + 2);
    wait (pl_position == ROW2_WORD + 40);
    expect_every_measurement(32'h8000_0000 | LOOP_FRAMES, "after an inverted echo");
    expect_register(INT_STATUS, 32'h0, "INT_STATUS after an inverted echo");

    // start, then return mode before the echo
    write_at_word(DM_CONTROL, every_originate | every_originate << 16, 200);
    first = frame_strobes + 1;
    wait (frame_strobes == first);
    expect_every_sent(1'b0, "f'");
    write_at_word(DM_CONTROL, 32'h0, 200);
    wait (frame_strobes == first + LOOP_FRAMES + 1);
    write_at_word(DM_CONTROL, every_originate, 200);
    wait (frame_strobes == first + 2 * LOOP_FRAMES + 3);
    wait (pl_position == ROW2_WORD + 40);
    expect_every_measurement(LOOP_FRAMES, "after an aborted measurement");
    expect_register(INT_STATUS, 32'h0, "INT_STATUS after an aborted measurement");
  endtask

  // rehunt
  // The access is steered to X = P - rehunt_lead, P being the cycle in which pl_ carries
  // word 478 of impaired_frame. Once the pclk edge that samples the access phase is known
  // (one pclk cycle ahead), the held stream sends rx word 479 in cycle P - 6.
  int     rehunt_lead = 0;
  bit     steer_armed = 1'b0;
  longint rehunt_cycle = -1;

  always @(posedge pclk) begin
    if (steer_armed && apb_psel && !apb_penable) begin
      steer_armed = 1'b0;
      rehunt_cycle = cycle_ending_after($realtime + 10.0) + 3;
      release_cycle = rehunt_cycle + rehunt_lead - 6;
      if (release_cycle <= cycle) begin
        fail($sformatf("rehunt steered too late: release in cycle %0d, now %0d", release_cycle, cycle));
      end
    end
  end

  task automatic steered_rehunt(input int lead);
    wait (stream_held);
    do begin
      @(negedge pclk);
    end while (near_core_edge($realtime + 25.0));
    rehunt_lead = lead;
    steer_armed = 1'b1;
    apb_write(CONTROL, 32'h1);
    wait (!pl_lock);
    if (row2_cycle != rehunt_cycle + lead || lock_fall_cycle != rehunt_cycle + 4) begin
      fail($sformatf("rehunt in cycle X = %0d: word 478 left in cycle %0d and pl_lock fell in %0d, expected X+%0d and X+4",
                     rehunt_cycle, row2_cycle, lock_fall_cycle, lead));
    end
  endtask

  task automatic expect_counter(input int slice, input logic [11:0] offset, input int expected, input string name);
    expect_register(slice_register(slice, offset), expected,
                    $sformatf("%s of slice %0d after a rehunt at P-%0d", name, slice, rehunt_lead));
  endtask

  // A rehunt at P-3 lets word 478 leave as the last locked word, and at P-2 one word later.
  // Either way the word is checked at every level, and the defects that it sets show in
  // INT_STATUS before the loss of frame clears them.
  task automatic test_rehunt();
    int leads [2] = '{3, 2};
    logic [11:0] level_offset;
    foreach (leads[trial]) begin
      wait (pl_lock);
      impaired_frame = stream_frame + 4;
      hold_frame = impaired_frame;
      apb_write(INT_STATUS, 32'h00FF_FFFF);
      apb_write(CNT_SNAP, 32'h1);
      steered_rehunt(leads[trial]);

      // defect change of slice 0, and of slice 1 with TCM levels, and the loss of frame
      expect_register(INT_STATUS, (tcm_levels > 0) ? 32'h0003_0002 : 32'h0001_0002,
                      $sformatf("INT_STATUS after a rehunt at P-%0d", leads[trial]));
      expect_register(DEFECTS, 32'h0, $sformatf("DEFECTS after a rehunt at P-%0d", leads[trial]));
      apb_write(CNT_SNAP, 32'h1);
      expect_counter(0, PM_BIP, 4, "PM_BIP");
      expect_counter(0, PM_BEI, 5, "PM_BEI");
      expect_counter(1, PM_BIP, 0, "PM_BIP");
      expect_counter(1, PM_BEI, 0, "PM_BEI");
      for (int level = 0; level < tcm_levels; level++) begin
        level_offset = 12'(16 * level);
        expect_counter(0, TCM_BIP + level_offset, 0, $sformatf("TCM_BIP of level %0d", level));
        expect_counter(0, TCM_BEI + level_offset, 3 + level, $sformatf("TCM_BEI of level %0d", level));
        expect_counter(0, TCM_BIAE + level_offset, 0, $sformatf("TCM_BIAE of level %0d", level));
        expect_counter(0, TCM_IAE + level_offset, 1, $sformatf("TCM_IAE of level %0d", level));
        expect_counter(1, TCM_BIP + level_offset, 4 - level, $sformatf("TCM_BIP of level %0d", level));
        expect_counter(1, TCM_BEI + level_offset, 0, $sformatf("TCM_BEI of level %0d", level));
        expect_counter(1, TCM_BIAE + level_offset, 1, $sformatf("TCM_BIAE of level %0d", level));
        expect_counter(1, TCM_IAE + level_offset, 0, $sformatf("TCM_IAE of level %0d", level));
      end
    end
  endtask

  // core reset
  task automatic expect_defects_after_check(input logic [31:0] expected, input string when);
    wait (pl_position == ROW2_WORD + 40);
    expect_register(DEFECTS, expected, {"DEFECTS after ", when});
  endtask

  // Two frames with the defect condition, a core reset before the third, and a new lock. The
  // reset clears the persistence count, so the defects set only at the third frame after the
  // lock. The first trial sets dLTC on every TCM level and the second dMS, both times with
  // dMS of every path. Before the second reset the first trial's defects still read 1,
  // because dLTC clears only after three frames without it.
  task automatic test_core_reset();
    logic [2:0] stats [2] = '{3'b000, 3'b110};
    logic [7:0] slice_defects;
    logic [31:0] every_defect;
    int checks;
    slice_defects = 8'h08;
    for (int level = 0; level < tcm_levels; level++) begin
      slice_defects[5 + 2 * level] = 1'b1;
    end
    every_defect = {4{slice_defects}};

    foreach (stats[trial]) begin
      wait (pl_position == ROW2_WORD + 40);
      defect_tcm_stat = stats[trial];
      if (defect_from_frame < 0) begin
        defect_from_frame = stream_frame + 1;
      end

      // two frames, then the reset
      checks = locked_checks;
      for (int frame = 1; frame <= 2; frame++) begin
        wait (locked_checks == checks + frame);
        expect_defects_after_check(trial == 0 ? 32'h0 : every_defect,
                                   $sformatf("defect frame %0d of trial %0d, before the reset", frame, trial));
      end
      @(negedge clk_core);
      core_rst_n = 1'b0;
      repeat (100) @(negedge clk_core);
      if (pl_lock || locked_checks != checks + 2) begin
        fail($sformatf("core reset of trial %0d: pl_lock %b after %0d defect frames, expected 0 after 2",
                       trial, pl_lock, locked_checks - checks));
      end
      core_rst_n = 1'b1;

      // lock again
      wait (pl_lock);
      checks = locked_checks;
      for (int frame = 1; frame <= 3; frame++) begin
        wait (locked_checks == checks + frame);
        expect_defects_after_check(frame == 3 ? every_defect : 32'h0,
                                   $sformatf("defect frame %0d of trial %0d after the lock", frame, trial));
      end
    end
  endtask

  // test sequence
  logic [31:0] data;
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    $display("monitor_rules_tb: test %s, clk_core period %0.4f ns", test_name, period_ns);

    // resets
    repeat (20) @(posedge pclk);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (20) @(posedge pclk);

    apb_read(ID, data);
    tcm_levels = data[9:8];
    if ((data & ~32'h0000_0300) != 32'h0DF4_0003 || tcm_levels > 2) begin
      fail($sformatf("ID reads 0x%08h", data));
    end
    // path of slice 0, and TCM level 0 of slice 1
    originate = (tcm_levels > 0) ? 32'h0000_0021 : 32'h0000_0001;
    every_originate = (32'h1 << (4 * (tcm_levels + 1))) - 1;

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

    case (test_name)
      "restart": test_restart();
      "constant": test_constant();
      "rehunt": test_rehunt();
      "after_done": test_after_done();
      "core_reset": test_core_reset();
      default: fail($sformatf("no test named '%s' (+test=restart, constant, rehunt, after_done or core_reset)",
                              test_name));
    endcase

    finish_run();
  end

endmodule
