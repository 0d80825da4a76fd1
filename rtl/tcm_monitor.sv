// Checks of one TCM level in one slice, made once a frame after row 2's overhead.
// The level's BIP-8 byte meets the parity of two frames ago, its STAT gives IAE, LTC and
// maintenance signals, and its DMt bit goes through its own delay measurement. The fields
// for the backward report are combinational here and registered by the slice monitor.
// The counters run on the slice monitor's gated counter clock.
module tcm_monitor (
  input  logic         clk,
  input  logic         counter_clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         check,
  input  logic [7:0]   bip_received,
  input  logic [7:0]   status_received,
  input  logic [7:0]   parity,
  input  logic         parity_valid,
  input  logic         section_bdi,
  input  logic         dm_received,
  input  logic         dm_originate,
  input  logic         dm_start,
  input  logic         snap,
  output logic [127:0] snapshot,
  output logic [3:0]   bei,
  output logic         bdi,
  output logic         dm_send,
  output logic [2:0]   defects,
  output logic [15:0]  dm_delay,
  output logic         dm_done,
  output logic         ev_dm_done
);

  logic [3:0] bei_received;
  logic [2:0] stat;
  logic       iae;
  logic       ltc;
  logic       maintenance;
  logic [3:0] errors;

  logic [3:0] bip_increment;
  logic [3:0] bei_increment;
  logic [3:0] biae_increment;
  logic [3:0] iae_increment;

  logic       bdi_defect;
  logic       ltc_defect;
  logic       ltc_next;
  logic       maintenance_defect;
  logic       maintenance_next;
  logic       unused_bdi_next;

  // STAT decode
  always_comb begin
    bei_received = status_received[7:4];
    stat = status_received[2:0];
    iae = (stat == 3'b010);
    ltc = (stat == 3'b000);
    maintenance = (stat == 3'b101) || (stat == 3'b110) || (stat == 3'b111);
  end

  bip8_check u_bip8_check (
    .received     (bip_received),
    .parity       (parity),
    .parity_valid (parity_valid),
    .iae          (iae),
    .bei          (bei),
    .errors       (errors)
  );

  // Counter increments
  always_comb begin
    bip_increment = check ? errors : 4'd0;
    bei_increment = '0;
    if (check && bei_received >= 4'd1 && bei_received <= 4'd8) begin
      bei_increment = bei_received;
    end
    biae_increment = {3'b000, check && (bei_received == 4'b1011)};
    iae_increment = {3'b000, check && iae};
  end

  saturating_counter u_bip_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (bip_increment),
    .snap      (snap),
    .snapshot  (snapshot[31:0])
  );

  saturating_counter u_bei_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (bei_increment),
    .snap      (snap),
    .snapshot  (snapshot[63:32])
  );

  saturating_counter u_biae_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (biae_increment),
    .snap      (snap),
    .snapshot  (snapshot[95:64])
  );

  saturating_counter u_iae_counter (
    .clk       (counter_clk),
    .rst       (rst),
    .increment (iae_increment),
    .snap      (snap),
    .snapshot  (snapshot[127:96])
  );

  // Received defects
  defect_filter #(.FRAMES(5)) u_bdi_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check),
    .sample      (status_received[3]),
    .defect      (bdi_defect),
    .defect_next (unused_bdi_next)
  );

  defect_filter #(.FRAMES(3)) u_ltc_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check),
    .sample      (ltc),
    .defect      (ltc_defect),
    .defect_next (ltc_next)
  );

  defect_filter #(.FRAMES(3)) u_maintenance_filter (
    .clk         (clk),
    .rst         (rst),
    .clear       (clear),
    .update      (check),
    .sample      (maintenance),
    .defect      (maintenance_defect),
    .defect_next (maintenance_next)
  );

  assign defects = {maintenance_defect, ltc_defect, bdi_defect};

  // Backward BDI takes this frame's filter result.
  assign bdi = section_bdi || ltc_next || maintenance_next;

  delay_measure u_delay_measure (
    .clk        (clk),
    .rst        (rst),
    .abort      (clear),
    .strobe     (check),
    .originate  (dm_originate),
    .start      (dm_start),
    .received   (dm_received),
    .send       (dm_send),
    .delay      (dm_delay),
    .done       (dm_done),
    .done_event (ev_dm_done)
  );

endmodule
