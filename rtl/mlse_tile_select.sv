// Survivor mux, renormalization and decision packing, ring stage 10.
module mlse_tile_select
  import mlse_pkg::*;
#(
  localparam int STEP_W = $clog2(WIN_LEN),
  localparam int HIST_W = 2 * (HIST - 1),
  localparam int CHUNK_BITS = 16,
  localparam int PARTIAL_W = CHUNK_BITS - 2
) (
  input  logic                      clk,
  input  logic                      stage_clk,
  input  logic                      reset,

  // stage 9
  input  logic                      slot_valid_in,
  input  logic [STEP_W-1:0]         step_in,
  input  logic [WIN_W-1:0]          window_in,
  input  logic [PARTIAL_W-1:0]      decisions_in,
  input  logic                      decision_take,
  input  logic                      chunk_done,
  input  logic                      chunk_last,
  input  logic [CHUNK_W-1:0]        chunk_number_in,
  input  logic [M-1:0]              survivor_valid_in,
  input  logic [HIST_W-1:0]         history_in [M],
  input  logic [PM_W-1:0]           candidate_metric [CAND],
  input  logic signed [STATE_W-1:0] candidate_re [CAND],
  input  logic signed [STATE_W-1:0] candidate_im [CAND],
  input  logic [CAND-1:0]           metric_select [M],
  input  logic [CAND-1:0]           state_select [M],
  input  logic [M-1:0]              parent [M],
  input  logic [1:0]                level [M],

  // stage 10 registers
  output logic                      slot_valid,
  output logic                      slot_open,
  output logic [STEP_W-1:0]         step,
  output logic [WIN_W-1:0]          window,
  output logic [PARTIAL_W-1:0]      decisions,
  output logic [M-1:0]              survivor_valid,
  output logic [PM_W-1:0]           metric [M],
  output logic [HIST_W-1:0]         history [M],
  output logic signed [STATE_W-1:0] state_re [M],
  output logic signed [STATE_W-1:0] state_im [M],
  output logic                      chunk_pending,
  output logic [CHUNK_BITS-1:0]     chunk_data,
  output logic [CHUNK_W-1:0]        chunk_number
);

  logic [M-1:0]          next_valid;
  logic [PM_W-1:0]       chosen_metric [M];
  logic [HIST_W-1:0]     chosen_history [M];
  logic [STATE_W-1:0]    chosen_re [M];
  logic [STATE_W-1:0]    chosen_im [M];
  logic [1:0]            decision;
  logic [CHUNK_BITS-1:0] best_history;
  logic [CHUNK_BITS-1:0] tail_chunk;

  // SURVIVOR MUX
  // Every select row is one-hot, so the mux is a plain AND-OR over the candidates.
  for (genvar j = 0; j < M; j++) begin : g_survivor
    always_comb begin
      chosen_metric[j] = '0;
      chosen_re[j] = '0;
      chosen_im[j] = '0;
      for (int c = 0; c < CAND; c++) begin
        chosen_metric[j] = chosen_metric[j] | (metric_select[j][c] ? candidate_metric[c] : '0);
        chosen_re[j] = chosen_re[j] | (state_select[j][c] ? candidate_re[c] : '0);
        chosen_im[j] = chosen_im[j] | (state_select[j][c] ? candidate_im[c] : '0);
      end
    end

    always_comb begin
      next_valid[j] = 1'b0;
      chosen_history[j] = '0;
      for (int s = 0; s < M; s++) begin
        next_valid[j] = next_valid[j] | (parent[j][s] & survivor_valid_in[s]);
        chosen_history[j] = chosen_history[j] | (parent[j][s] ? history_in[s] : '0);
      end
    end
  end

  // DECISIONS
  // The new survivor 0 history is the chosen parent history shifted by one symbol, so its
  // h[23] to h[16] are the parent's h[22] to h[15]. Only h[0] to h[22] are stored.
  assign best_history = chosen_history[0][HIST_W-1 -: CHUNK_BITS];
  assign decision = best_history[CHUNK_BITS-1 -: 2];

  for (genvar j = 0; j < CHUNK_BITS / 2; j++) begin : g_tail
    assign tail_chunk[2*j +: 2] = best_history[CHUNK_BITS-1-2*j -: 2];
  end

  // SLOT CONTROL
  // These flags run on the root clock, because they must clear behind an empty slot.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_open <= 1'b0;
      chunk_pending <= 1'b0;
    end else begin
      slot_valid <= slot_valid_in;
      slot_open <= slot_valid_in & ~chunk_last;
      chunk_pending <= slot_valid_in & (chunk_done | chunk_last);
    end
  end

  always_ff @(posedge stage_clk) begin
    step <= step_in;
    window <= window_in;
    decisions <= decision_take ? {decision, decisions_in[PARTIAL_W-1:2]} : decisions_in;
    survivor_valid <= next_valid;
  end

  always_ff @(posedge stage_clk) begin
    if (chunk_done || chunk_last) begin
      chunk_data <= chunk_last ? tail_chunk : {decision, decisions_in};
      chunk_number <= chunk_number_in;
    end
  end

  // SURVIVORS
  // Metrics are renormalized to the rank 0 candidate, and an invalid survivor gets 0.
  // Survivor 0 is then at metric 0 and has no register.
  for (genvar j = 0; j < M; j++) begin : g_register
    always_ff @(posedge stage_clk) begin
      history[j] <= {chosen_history[j][HIST_W-3:0], level[j]};
      state_re[j] <= chosen_re[j];
      state_im[j] <= chosen_im[j];
    end

    // Ranks are a permutation of the candidates, so every select row is one-hot.
    assert property (@(posedge clk) disable iff (reset) slot_valid_in |-> $onehot(metric_select[j]) && state_select[j] == metric_select[j]);

    if (j == 0) begin : g_best
      assign metric[j] = '0;
    end else begin : g_other
      always_ff @(posedge stage_clk) begin
        metric[j] <= next_valid[j] ? chosen_metric[j] - chosen_metric[0] : '0;
      end
    end
  end

endmodule
