// Next field state of every candidate, ring stages 8 and 9.
module mlse_tile_field
  import mlse_pkg::*;
#(
  localparam int HIST_W = 2 * (HIST - 1),
  localparam int PAIR_W = FIELD_W + 1
) (
  input  logic [9:8]                stage_clk,

  // model
  input  logic signed [FIELD_W-1:0] field_re [1:TAPS-1][LEVELS],
  input  logic signed [FIELD_W-1:0] field_im [1:TAPS-1][LEVELS],

  // survivor valid bits of stages 7 and 8
  input  logic [M-1:0]              survivor_valid [7:8],

  // stage 7
  input  logic [HIST_W-1:0]         history [M],

  // stage 9
  output logic signed [STATE_W-1:0] state_re [CAND],
  output logic signed [STATE_W-1:0] state_im [CAND]
);

  logic signed [PAIR_W-1:0] near_re [M];
  logic signed [PAIR_W-1:0] near_im [M];
  logic signed [PAIR_W-1:0] far_re [M];
  logic signed [PAIR_W-1:0] far_im [M];

  for (genvar s = 0; s < M; s++) begin : g_survivor
    // STAGE 8 PAST SYMBOLS
    // Taps 2 and 3, and taps 4 and 5, over the parent's four newest symbols. The pair
    // sums are shared by its four children.
    always_ff @(posedge stage_clk[8]) begin
      if (survivor_valid[7][s]) begin
        near_re[s] <= PAIR_W'(field_re[2][history[s][1:0]]) + PAIR_W'(field_re[3][history[s][3:2]]);
        near_im[s] <= PAIR_W'(field_im[2][history[s][1:0]]) + PAIR_W'(field_im[3][history[s][3:2]]);
        far_re[s] <= PAIR_W'(field_re[4][history[s][5:4]]) + PAIR_W'(field_re[5][history[s][7:6]]);
        far_im[s] <= PAIR_W'(field_im[4][history[s][5:4]]) + PAIR_W'(field_im[5][history[s][7:6]]);
      end
    end

    // STAGE 9 CANDIDATE STATES
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      always_ff @(posedge stage_clk[9]) begin
        if (survivor_valid[8][s]) begin
          state_re[LEVELS*s+l] <= STATE_W'(near_re[s]) + STATE_W'(far_re[s]) + STATE_W'(field_re[1][l]);
          state_im[LEVELS*s+l] <= STATE_W'(near_im[s]) + STATE_W'(far_im[s]) + STATE_W'(field_im[1][l]);
        end
      end
    end
  end

endmodule
