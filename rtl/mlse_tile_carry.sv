// Slot control and survivor histories riding ring stages 2 to 9.
module mlse_tile_carry
  import mlse_pkg::*;
#(
  localparam int STEP_W = $clog2(WIN_LEN),
  localparam int HIST_W = 2 * (HIST - 1),
  localparam int CHUNK_BITS = 16,
  localparam int PARTIAL_W = CHUNK_BITS - 2
) (
  input  logic                 clk,
  input  logic [9:2]           stage_clk,
  input  logic                 reset,

  // stage 1
  input  logic                 head_valid,
  input  logic [STEP_W-1:0]    head_step,
  input  logic [WIN_W-1:0]     head_window,
  input  logic [PARTIAL_W-1:0] head_decisions,
  input  logic [M-1:0]         head_survivor_valid,
  input  logic [HIST_W-1:0]    head_history [M],

  // stages 2 to 9
  output logic [9:2]           slot_valid,
  output logic [M-1:0]         survivor_valid [2:9],
  output logic [HIST_W-1:0]    history [2:9][M],

  // stage 9
  output logic [STEP_W-1:0]    step,
  output logic [WIN_W-1:0]     window,
  output logic [PARTIAL_W-1:0] decisions,
  output logic                 decision_take,
  output logic                 chunk_done,
  output logic                 chunk_last,
  output logic [CHUNK_W-1:0]   chunk_number
);

  logic                 valid_in [2:9];
  logic [STEP_W-1:0]    step_in [2:9];
  logic [STEP_W-1:0]    step_stage [2:8];
  logic [WIN_W-1:0]     window_in [2:9];
  logic [WIN_W-1:0]     window_stage [2:8];
  logic [PARTIAL_W-1:0] decisions_in [2:9];
  logic [PARTIAL_W-1:0] decisions_stage [2:8];
  logic [M-1:0]         survivor_valid_in [2:9];
  logic [HIST_W-1:0]    history_in [2:9][M];
  logic [STEP_W-1:0]    decision_index;

  // STAGE INPUTS
  assign valid_in[2] = head_valid;
  assign step_in[2] = head_step;
  assign window_in[2] = head_window;
  assign decisions_in[2] = head_decisions;
  assign survivor_valid_in[2] = head_survivor_valid;
  assign history_in[2] = head_history;

  for (genvar k = 3; k <= 9; k++) begin : g_link
    assign valid_in[k] = slot_valid[k-1];
    assign step_in[k] = step_stage[k-1];
    assign window_in[k] = window_stage[k-1];
    assign decisions_in[k] = decisions_stage[k-1];
    assign survivor_valid_in[k] = survivor_valid[k-1];
    assign history_in[k] = history[k-1];
  end

  // SLOT CONTROL
  // The valid bits run on the root clock, because they must clear behind an empty slot.
  for (genvar k = 2; k <= 9; k++) begin : g_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid[k] <= 1'b0;
      end else begin
        slot_valid[k] <= valid_in[k];
      end
    end

    always_ff @(posedge stage_clk[k]) begin
      survivor_valid[k] <= survivor_valid_in[k];
    end

    for (genvar s = 0; s < M; s++) begin : g_history
      always_ff @(posedge stage_clk[k]) begin
        if (survivor_valid_in[k][s]) begin
          history[k][s] <= history_in[k][s];
        end
      end
    end
  end

  // Each stage has its own control registers. An array written under several
  // stage clocks is kept as a memory by some RTL readers, which then cannot map it.
  for (genvar k = 2; k <= 8; k++) begin : g_control
    logic [STEP_W-1:0]    stage_step;
    logic [WIN_W-1:0]     stage_window;
    logic [PARTIAL_W-1:0] stage_decisions;

    always_ff @(posedge stage_clk[k]) begin
      stage_step <= step_in[k];
      stage_window <= window_in[k];
      stage_decisions <= decisions_in[k];
    end

    assign step_stage[k] = stage_step;
    assign window_stage[k] = stage_window;
    assign decisions_stage[k] = stage_decisions;
  end

  // DECISION FLAGS
  assign decision_index = step_in[9] - STEP_W'(FIRST_DECISION_STEP);

  always_ff @(posedge stage_clk[9]) begin
    step <= step_in[9];
    window <= window_in[9];
    decisions <= decisions_in[9];
    decision_take <= step_in[9] >= STEP_W'(FIRST_DECISION_STEP) && step_in[9] < STEP_W'(LAST_STEP);
    chunk_done <= step_in[9] >= STEP_W'(FIRST_DECISION_STEP) && step_in[9] < STEP_W'(LAST_STEP) && decision_index[2:0] == 3'd7;
    chunk_last <= step_in[9] == STEP_W'(LAST_STEP);
    chunk_number <= step_in[9] == STEP_W'(LAST_STEP) ? CHUNK_W'(CHUNKS - 1) : decision_index[CHUNK_W+2:3];
  end

endmodule
