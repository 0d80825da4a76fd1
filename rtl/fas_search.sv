// Frame alignment signal search over the two-word window.
//
// Every window byte is flagged as OA1 or OA2, and offset k matches when the whole FAS
// stands at k, k+16, k+32 and k+48, one copy per slice. Offset 0 is searched in the
// newer word, because the aligned word for k = 0 is the newer word itself. The matches
// are reduced to the lowest one of each 8-offset group with its slice-0 MFAS byte.
module fas_search (
  input  logic [1023:0] window,
  input  logic [5:0]    offset,
  output logic [7:0]    group_hit,
  output logic [23:0]   group_index,
  output logic [63:0]   group_mfas,
  output logic          offset_match,
  output logic [7:0]    offset_mfas
);

  localparam logic [7:0] OA1 = 8'hF6;
  localparam logic [7:0] OA2 = 8'h28;

  // stream byte i is window[8i+7:8i], older word in bytes 0..63
  logic [117:1] oa1_flag;
  logic [117:1] oa2_flag;
  logic [112:1] pattern_at;
  logic [63:0]  match;
  logic [7:0]   mfas_candidate [64];

  // byte flags
  always_comb begin
    for (int i = 1; i <= 117; i++) begin
      oa1_flag[i] = window[8*i +: 8] == OA1;
      oa2_flag[i] = window[8*i +: 8] == OA2;
    end
  end

  // one slice's FAS starting at stream byte i
  always_comb begin
    for (int i = 1; i <= 112; i++) begin
      pattern_at[i] = oa1_flag[i] & oa1_flag[i+1] & oa1_flag[i+2]
                    & oa2_flag[i+3] & oa2_flag[i+4] & oa2_flag[i+5];
    end
  end

  // four-FAS match per offset
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      int start;
      start = (k == 0) ? 64 : k;
      match[k] = pattern_at[start] & pattern_at[start+16] & pattern_at[start+32] & pattern_at[start+48];
      mfas_candidate[k] = window[8*(start+6) +: 8];
    end
  end

  // lowest match in each group of eight offsets
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic       below;
      logic [7:0] lowest;

      below = 1'b0;
      for (int j = 0; j < 8; j++) begin
        lowest[j] = match[8*g+j] & ~below;
        below = below | match[8*g+j];
      end

      group_hit[g] = below;
      group_index[3*g +: 3] = '0;
      for (int j = 0; j < 8; j++) begin
        group_index[3*g +: 3] = group_index[3*g +: 3] | ({3{lowest[j]}} & 3'(j));
      end
    end
  end

  // MFAS byte of the lowest match in each group, 0 without one
  // The byte is picked by three levels of two-way selects, pairs, then quads, then
  // the group, so each late match bit passes three selects instead of a priority
  // chain and an eight-way OR. This path limits the clock at 1.25 GHz.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [3:0] pair_hit;
      logic [7:0] pair_mfas [4];
      logic [1:0] quad_hit;
      logic [7:0] quad_mfas [2];

      for (int p = 0; p < 4; p++) begin
        pair_hit[p] = match[8*g+2*p] | match[8*g+2*p+1];
        pair_mfas[p] = match[8*g+2*p] ? mfas_candidate[8*g+2*p]
                                      : ({8{match[8*g+2*p+1]}} & mfas_candidate[8*g+2*p+1]);
      end

      for (int q = 0; q < 2; q++) begin
        quad_hit[q] = pair_hit[2*q] | pair_hit[2*q+1];
        quad_mfas[q] = pair_hit[2*q] ? pair_mfas[2*q] : pair_mfas[2*q+1];
      end

      group_mfas[8*g +: 8] = quad_hit[0] ? quad_mfas[0] : quad_mfas[1];
    end
  end

  // frame start check at the lock offset
  assign offset_match = match[offset];
  assign offset_mfas = mfas_candidate[offset];

endmodule
