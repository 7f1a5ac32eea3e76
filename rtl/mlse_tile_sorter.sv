// Rank sorter, ring stages 8 and 9, with one-hot survivor selects.
module mlse_tile_sorter
  import mlse_pkg::*;
(
  input  logic [9:8]      stage_clk,

  // survivor valid bits of stages 7 and 8
  input  logic [M-1:0]    survivor_valid [7:8],

  // stage 7
  input  logic [PM_W-1:0] candidate_metric [CAND],

  // stage 9
  output logic [PM_W-1:0] metric [CAND],
  output logic [CAND-1:0] metric_select [M],
  output logic [CAND-1:0] state_select [M],
  output logic [M-1:0]    parent [M],
  output logic [1:0]      level [M]
);

  localparam int RANK_W = $clog2(CAND);

  logic [CAND-1:0]   valid_7;
  logic [PM_W-1:0]   metric_8 [CAND];
  logic [CAND-1:0]   beats [CAND];
  logic [CAND-1:0]   losses [CAND];
  logic [RANK_W-1:0] rank [CAND];
  logic [CAND-1:0]   select [M];
  logic [M-1:0]      next_parent [M];
  logic [1:0]        next_level [M];

  for (genvar c = 0; c < CAND; c++) begin : g_candidate_valid
    assign valid_7[c] = survivor_valid[7][c / LEVELS];
  end

  // STAGE 8 PAIR COMPARE
  // beats[i][j] is set when candidate i ranks ahead of candidate j, for i below j.
  // Two invalid candidates are ordered by index alone, so a metric register that
  // was never loaded cannot reach the selects. The rows are packed, because a reader
  // that keeps an unpacked inner dimension as a memory numbers its bits in reverse.
  for (genvar i = 0; i < CAND; i++) begin : g_row
    for (genvar j = 0; j < CAND; j++) begin : g_column
      if (i < j) begin : g_pair
        always_ff @(posedge stage_clk[8]) begin
          beats[i][j] <= valid_7[i] ? ~valid_7[j] | (candidate_metric[i] <= candidate_metric[j]) : ~valid_7[j];
        end
      end
    end
  end

  // The children of survivor 0 carry 12-bit metrics.
  for (genvar s = 0; s < M; s++) begin : g_metric_8
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      if (s == 0) begin : g_best
        logic [SQ_W-1:0] best_metric;

        always_ff @(posedge stage_clk[8]) begin
          if (survivor_valid[7][s]) begin
            best_metric <= candidate_metric[LEVELS*s+l][SQ_W-1:0];
          end
        end

        assign metric_8[LEVELS*s+l] = PM_W'(best_metric);
      end else begin : g_other
        always_ff @(posedge stage_clk[8]) begin
          if (survivor_valid[7][s]) begin
            metric_8[LEVELS*s+l] <= candidate_metric[LEVELS*s+l];
          end
        end
      end
    end
  end

  // STAGE 9 RANKS AND SELECTS
  // The rank of a candidate is the number of candidates ahead of it.
  for (genvar c = 0; c < CAND; c++) begin : g_rank
    for (genvar i = 0; i < CAND; i++) begin : g_loss
      if (i < c) begin : g_before
        assign losses[c][i] = beats[i][c];
      end else if (i > c) begin : g_after
        assign losses[c][i] = ~beats[c][i];
      end else begin : g_self
        assign losses[c][i] = 1'b0;
      end
    end

    always_comb begin
      rank[c] = '0;
      for (int i = 0; i < CAND; i++) begin
        rank[c] = rank[c] + RANK_W'(losses[c][i]);
      end
    end
  end

  // The survivor mux gets its own copy of the selects for the metrics, the states and
  // the histories, to keep each select register at a moderate fanout.
  for (genvar j = 0; j < M; j++) begin : g_select
    always_comb begin
      next_level[j] = '0;
      for (int c = 0; c < CAND; c++) begin
        select[j][c] = rank[c] == RANK_W'(j);
        next_level[j] = next_level[j] | (select[j][c] ? 2'(c % LEVELS) : 2'd0);
      end
    end

    for (genvar s = 0; s < M; s++) begin : g_parent
      assign next_parent[j][s] = |select[j][LEVELS*s +: LEVELS];
    end

    always_ff @(posedge stage_clk[9]) begin
      metric_select[j] <= select[j];
      state_select[j] <= select[j];
      parent[j] <= next_parent[j];
      level[j] <= next_level[j];
    end
  end

  for (genvar s = 0; s < M; s++) begin : g_metric_9
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      if (s == 0) begin : g_best
        logic [SQ_W-1:0] best_metric;

        always_ff @(posedge stage_clk[9]) begin
          if (survivor_valid[8][s]) begin
            best_metric <= metric_8[LEVELS*s+l][SQ_W-1:0];
          end
        end

        assign metric[LEVELS*s+l] = PM_W'(best_metric);
      end else begin : g_other
        always_ff @(posedge stage_clk[9]) begin
          if (survivor_valid[8][s]) begin
            metric[LEVELS*s+l] <= metric_8[LEVELS*s+l];
          end
        end
      end
    end
  end

endmodule
