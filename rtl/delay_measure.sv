// Delay measurement of one DM bit (path or one TCM level), in frames.
// In return mode the received DM bit is sent back as it is. In originate mode we send
// our own bit, and a start request toggles it at the next frame strobe and begins a count
// that advances at every later strobe until the received bit changes to the sent one.
module delay_measure (
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,
  input  logic        strobe,
  input  logic        originate,
  input  logic        start,
  input  logic        received,
  output logic        send,
  output logic [15:0] delay,
  output logic        done,
  output logic        done_event
);

  logic        transmit;
  logic        received_last;
  logic        pending;
  logic        running;
  logic [15:0] count;
  logic [15:0] count_next;
  logic        take_start;
  logic        finish;

  // Frame strobe decisions
  always_comb begin
    take_start = strobe && originate && (pending || start);
    count_next = (count == 16'hFFFF) ? count : count + 16'd1;
    finish = strobe && originate && running && !take_start && (received == transmit)
             && (received != received_last);
    if (!originate) begin
      send = received;
    end else if (take_start) begin
      send = !transmit;
    end else begin
      send = transmit;
    end
  end

  // A start waits for the next strobe and is dropped there in return mode.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (abort || strobe) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end
  end

  // Only a change of the received bit is an echo. A far end that already sent our new
  // level, or the echo of an earlier toggle after a restart, must not end the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      received_last <= 1'b0;
    end else if (strobe) begin
      received_last <= received;
    end
  end

  // Measurement
  always_ff @(posedge clk) begin
    if (rst) begin
      transmit <= 1'b0;
      running <= 1'b0;
      count <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (take_start) begin
      transmit <= !transmit;
      running <= 1'b1;
      count <= '0;
    end else if (strobe && running) begin
      count <= count_next;
      if (!originate || finish) begin
        running <= 1'b0;
      end
    end
  end

  // Result
  always_ff @(posedge clk) begin
    if (rst) begin
      delay <= '0;
      done <= 1'b0;
      done_event <= 1'b0;
    end else begin
      done_event <= finish && !abort;
      if (start) begin
        done <= 1'b0;
      end else if (finish && !abort) begin
        done <= 1'b1;
      end
      if (finish && !abort) begin
        delay <= count_next;
      end
    end
  end

endmodule
