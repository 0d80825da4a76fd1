// Register file on clk_core behind the APB bridge. A request is taken only after core_ready
// has seen it low since this domain's reset. It is captured in the cycle it is seen high and
// executed in the next, and the read data then stays put until the request falls. The block
// also keeps the aligner event counters, the interrupt status and the irq level.
module csr_core #(
  parameter  int TCM_LEVELS = 1,
  localparam int TW = (TCM_LEVELS > 0) ? TCM_LEVELS : 1,
  localparam int COUNTERS = 7 + 4 * TCM_LEVELS
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      apb_reset,
  input  logic                      req,
  input  logic                      req_write,
  input  logic [9:0]                req_address,
  input  logic [31:0]               req_wdata,
  input  logic [3:0]                req_strobe,
  output logic                      ack,
  output logic                      core_ready,
  output logic [31:0]               rsp_rdata,
  output logic                      rsp_error,
  output logic                      irq_level,
  input  logic                      ev_lock,
  input  logic                      ev_lof,
  input  logic                      ev_oof,
  input  logic                      ev_fas_err,
  input  logic [1:0]                aligner_state,
  input  logic [5:0]                aligner_offset,
  output logic                      cfg_rehunt,
  output logic                      force_bdi,
  output logic                      cnt_snap,
  output logic [3:0]                dm_path_originate,
  output logic [3:0]                dm_path_start,
  output logic [4*TW-1:0]           dm_tcm_originate,
  output logic [4*TW-1:0]           dm_tcm_start,
  input  logic [4*32*COUNTERS-1:0]  cnt_snapshot,
  input  logic [63:0]               dm_path_delay,
  input  logic [3:0]                dm_path_done,
  input  logic [4*16*TW-1:0]        dm_tcm_delay,
  input  logic [4*TW-1:0]           dm_tcm_done,
  input  logic [31:0]               defects,
  input  logic [3:0]                ev_dm_done,
  input  logic [3:0]                ev_defect_change,
  output logic                      hist_request,
  output logic [3:0]                hist_macro,
  output logic [7:0]                hist_mfas,
  input  logic                      hist_busy,
  input  logic [127:0]              hist_data,
  output logic [255:0]              change_clear,
  input  logic [255:0]              change_map,
  input  logic [15:0]               tti_accepted,
  input  logic [3:0]                primed,
  input  logic [3:0]                ev_change,
  input  logic [3:0]                ev_tti_accepted,
  input  logic [3:0]                relearn
);

  localparam logic [31:0] ID_VALUE = 32'h0DF4_0000 | (32'(TCM_LEVELS) << 8) | 32'h03;
  localparam logic [31:0] INT_BITS = 32'h00FF_FFF7;

  // DM_CONTROL originate bits that exist: path, then one nibble per TCM level
  localparam logic [11:0] ORIGINATE_BITS = (TCM_LEVELS >= 2) ? 12'hFFF : (TCM_LEVELS == 1) ? 12'h0FF : 12'h00F;

  logic        req_seen;
  logic        start;
  logic        execute;
  logic        capture_clk;
  logic        response_clk;
  logic        aligner_count_clk;

  logic        access_write;
  logic [9:0]  access_word;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic [31:0] byte_mask;
  logic [31:0] write_bits;
  logic        write_now;

  logic [31:0] read_value;
  logic        read_error;

  logic [31:0] int_status;
  logic [31:0] int_enable;
  logic [31:0] int_events;
  logic [3:0]  relearn_last;
  logic [3:0]  relearn_entry;
  logic [11:0] dm_originate;

  logic [31:0] fas_err_count;
  logic [31:0] oof_count;
  logic [31:0] lof_count;
  logic [31:0] fas_err_snapshot;
  logic [31:0] oof_snapshot;
  logic [31:0] lof_snapshot;

  // request handshake
  // Reset the synchronizer to 1 so that a request still high from before our reset is
  // never taken as new: core_ready waits for the request to be seen low.
  sync_2ff #(.RESET_VALUE(1'b1)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (req),
    .q   (req_seen)
  );

  assign start = core_ready & req_seen & ~ack & ~execute & ~apb_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      execute <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (!req_seen) begin
        core_ready <= 1'b1;
      end
      execute <= start;
      if (execute) begin
        ack <= 1'b1;
      end else if (!req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // request capture from the bridge's held registers
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= req_write;
    access_word <= req_address;
    access_wdata <= req_wdata;
    access_strobe <= req_strobe;
  end

  assign byte_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};
  assign write_bits = access_wdata & byte_mask;
  assign write_now = execute & access_write;

  // read decode
  always_comb begin
    int slice;
    int offset;
    read_value = 32'd0;
    read_error = 1'b0;
    slice = int'(access_word[9:5]) - 2;
    offset = int'(access_word[4:0]);
    if (access_word >= 10'd64 && access_word < 10'd192) begin
      if (offset <= 6) begin
        read_value = cnt_snapshot[32 * (COUNTERS * slice + offset) +: 32];
      end else if (offset >= 8 && offset <= 15) begin
        if ((offset - 8) / 4 < TCM_LEVELS) begin
          read_value = cnt_snapshot[32 * (COUNTERS * slice + offset - 1) +: 32];
        end
      end else if (offset == 24) begin
        read_value = {dm_path_done[slice], 15'd0, dm_path_delay[16 * slice +: 16]};
      end else if (offset == 25 || offset == 26) begin
        if (offset - 25 < TCM_LEVELS) begin
          read_value = {dm_tcm_done[TW * slice + offset - 25], 15'd0, dm_tcm_delay[16 * (TW * slice + offset - 25) +: 16]};
        end
      end else begin
        read_error = 1'b1;
      end
    end else begin
      case (access_word)
        10'd0: read_value = ID_VALUE;
        10'd1: read_value = {30'd0, force_bdi, 1'b0};
        10'd2: read_value = {11'd0, relearn, hist_busy, primed, 3'd0, aligner_offset, aligner_state[1], aligner_state};
        10'd3: read_value = int_status;
        10'd4: read_value = int_enable;
        10'd5: read_value = 32'd0;
        10'd6: read_value = {20'd0, dm_originate};
        10'd8: read_value = {20'd0, hist_macro, hist_mfas};
        10'd9: read_value = {31'd0, hist_busy};
        10'd10: read_value = hist_data[31:0];
        10'd11: read_value = hist_data[63:32];
        10'd12: read_value = hist_data[95:64];
        10'd13: read_value = hist_data[127:96];
        10'd16: read_value = fas_err_snapshot;
        10'd17: read_value = oof_snapshot;
        10'd18: read_value = lof_snapshot;
        10'd32: read_value = change_map[31:0];
        10'd33: read_value = change_map[63:32];
        10'd34: read_value = change_map[95:64];
        10'd35: read_value = change_map[127:96];
        10'd36: read_value = change_map[159:128];
        10'd37: read_value = change_map[191:160];
        10'd38: read_value = change_map[223:192];
        10'd39: read_value = change_map[255:224];
        10'd40: read_value = {4'd0, tti_accepted[15:12], 4'd0, tti_accepted[11:8], 4'd0, tti_accepted[7:4], 4'd0, tti_accepted[3:0]};
        10'd41: read_value = defects;
        default: read_error = 1'b1;
      endcase
    end
  end

  // Gated by the execute cycle alone: the bridge samples this word once it sees ack, and a
  // core reset in that window must not change it.
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (execute),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_rdata <= access_write ? 32'd0 : read_value;
    rsp_error <= read_error;
  end

  // control pulses and configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rehunt <= 1'b0;
      force_bdi <= 1'b0;
      cnt_snap <= 1'b0;
      int_enable <= 32'd0;
      dm_originate <= 12'd0;
      dm_path_start <= 4'd0;
      dm_tcm_start <= '0;
      hist_request <= 1'b0;
      hist_macro <= 4'd0;
      hist_mfas <= 8'd0;
      change_clear <= '0;
    end else begin
      cfg_rehunt <= write_now & (access_word == 10'd1) & write_bits[0];
      cnt_snap <= write_now & (access_word == 10'd5) & write_bits[0];
      hist_request <= write_now & (access_word == 10'd8);
      dm_path_start <= 4'd0;
      dm_tcm_start <= '0;
      change_clear <= '0;
      if (write_now) begin
        case (access_word)
          10'd1: begin
            if (access_strobe[0]) begin
              force_bdi <= access_wdata[1];
            end
          end
          10'd4: int_enable <= ((int_enable & ~byte_mask) | write_bits) & INT_BITS;
          10'd6: begin
            dm_originate <= ((dm_originate & ~byte_mask[11:0]) | write_bits[11:0]) & ORIGINATE_BITS;
            dm_path_start <= write_bits[19:16];
            for (int s = 0; s < 4; s++) begin
              for (int l = 0; l < TCM_LEVELS; l++) begin
                dm_tcm_start[TW * s + l] <= write_bits[20 + 4 * l + s];
              end
            end
          end
          10'd8: begin
            if (access_strobe[0]) begin
              hist_mfas <= access_wdata[7:0];
            end
            if (access_strobe[1]) begin
              hist_macro <= access_wdata[11:8];
            end
          end
          // Select the word with constant indices. A variable part-select write becomes a shift
          // by a negative amount in the flattened netlist, which the simulator misreads.
          10'd32, 10'd33, 10'd34, 10'd35, 10'd36, 10'd37, 10'd38, 10'd39: begin
            for (int w = 0; w < 8; w++) begin
              if (access_word[2:0] == 3'(w)) begin
                change_clear[32 * w +: 32] <= write_bits;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign dm_path_originate = dm_originate[3:0];

  for (genvar s = 0; s < 4; s++) begin : g_dm_slice
    for (genvar l = 0; l < TW; l++) begin : g_dm_level
      assign dm_tcm_originate[TW * s + l] = dm_originate[4 + 4 * l + s];
    end
  end

  // interrupt status, set wins over W1C
  assign relearn_entry = relearn & ~relearn_last;
  assign int_events = {8'd0, relearn_entry, ev_defect_change, ev_dm_done, ev_tti_accepted, ev_change, 1'b0, ev_oof, ev_lof, ev_lock};

  always_ff @(posedge clk) begin
    if (rst) begin
      int_status <= 32'd0;
      relearn_last <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      relearn_last <= relearn;
      if (write_now && access_word == 10'd3) begin
        int_status <= (int_status & ~write_bits) | int_events;
      end else begin
        int_status <= int_status | int_events;
      end
      irq_level <= |(int_status & int_enable);
    end
  end

  // aligner event counters, saturating, with snapshots
  // They change only on an aligner event, a snapshot or the reset.
  clock_gate u_aligner_count_gate (
    .clk         (clk),
    .enable      (ev_fas_err | ev_oof | ev_lof | cnt_snap | rst),
    .test_enable (scan_en),
    .gated_clk   (aligner_count_clk)
  );

  always_ff @(posedge aligner_count_clk) begin
    if (rst) begin
      fas_err_count <= 32'd0;
      oof_count <= 32'd0;
      lof_count <= 32'd0;
      fas_err_snapshot <= 32'd0;
      oof_snapshot <= 32'd0;
      lof_snapshot <= 32'd0;
    end else if (cnt_snap) begin
      fas_err_snapshot <= fas_err_count;
      oof_snapshot <= oof_count;
      lof_snapshot <= lof_count;
      fas_err_count <= {31'd0, ev_fas_err};
      oof_count <= {31'd0, ev_oof};
      lof_count <= {31'd0, ev_lof};
    end else begin
      if (ev_fas_err && fas_err_count != 32'hFFFF_FFFF) begin
        fas_err_count <= fas_err_count + 32'd1;
      end
      if (ev_oof && oof_count != 32'hFFFF_FFFF) begin
        oof_count <= oof_count + 32'd1;
      end
      if (ev_lof && lof_count != 32'hFFFF_FFFF) begin
        lof_count <= lof_count + 32'd1;
      end
    end
  end

endmodule
