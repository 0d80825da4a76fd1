// Persistence filter for one received defect, evaluated once a frame.
module defect_filter #(
  parameter int FRAMES = 5
) (
  input  logic clk,
  input  logic rst,
  input  logic clear,
  input  logic update,
  input  logic sample,
  output logic defect,
  output logic defect_next
);

  logic [2:0] run;
  logic [2:0] run_next;
  logic       clear_late;

  // run counts consecutive frames whose sample differs from the defect state.
  // A clear in an update cycle acts one cycle later, so the frame's sample still takes
  // effect and a defect that it sets shows for a cycle before the clear removes it.
  always_comb begin
    defect_next = defect;
    run_next = run;
    if (clear_late || (clear && !update)) begin
      defect_next = 1'b0;
      run_next = '0;
    end else if (update) begin
      if (sample == defect) begin
        run_next = '0;
      end else if (run == 3'(FRAMES - 1)) begin
        defect_next = sample;
        run_next = '0;
      end else begin
        run_next = run + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      defect <= 1'b0;
      run <= '0;
      clear_late <= 1'b0;
    end else begin
      defect <= defect_next;
      run <= run_next;
      clear_late <= clear && update;
    end
  end

endmodule
