// Ring stage 1, merges the new sample with the slot returning from stage 10.
module mlse_tile_head
  import mlse_pkg::*;
#(
  localparam int NARROW_W = 11,
  localparam int STEP_W = $clog2(WIN_LEN),
  localparam int HIST_W = 2 * (HIST - 1),
  localparam int CHUNK_BITS = 16,
  localparam int PARTIAL_W = CHUNK_BITS - 2
) (
  input  logic                       clk,
  input  logic                       stage_clk,
  input  logic                       reset,

  // sample from the port registers
  input  logic                       sample_valid,
  input  logic                       sample_first,
  input  logic signed [SMP_W-1:0]    sample_data,
  input  logic [WIN_W-1:0]           sample_window,

  // model
  input  logic signed [STATE_W-1:0]  start_re,
  input  logic signed [STATE_W-1:0]  start_im,
  input  logic signed [FIELD_W-1:0]  offset,

  // slot returning from stage 10
  input  logic                       return_open,
  input  logic [STEP_W-1:0]          return_step,
  input  logic [WIN_W-1:0]           return_window,
  input  logic [PARTIAL_W-1:0]       return_decisions,
  input  logic [M-1:0]               return_survivor_valid,
  input  logic [PM_W-1:0]            return_metric [M],
  input  logic [HIST_W-1:0]          return_history [M],
  input  logic signed [STATE_W-1:0]  return_state_re [M],
  input  logic signed [STATE_W-1:0]  return_state_im [M],

  // stage 1 clock enable and registers
  output logic                       load,
  output logic                       slot_valid,
  output logic [STEP_W-1:0]          step,
  output logic [WIN_W-1:0]           window,
  output logic [PARTIAL_W-1:0]       decisions,
  output logic signed [YI_W-1:0]     sample,
  output logic [M-1:0]               survivor_valid,
  output logic [PM_W-1:0]            metric [M],
  output logic [HIST_W-1:0]          history [M],
  output logic signed [NARROW_W-1:0] narrow_re [M],
  output logic signed [NARROW_W-1:0] narrow_im [M],
  output logic                       power_large [M],
  output logic signed [STATE_W-1:0]  operand_re [CAND],
  output logic signed [STATE_W-1:0]  operand_im [CAND]
);

  logic                      start;
  logic                      resume;
  logic [M-1:0]              next_survivor_valid;
  logic signed [STATE_W-1:0] next_state_re [M];
  logic signed [STATE_W-1:0] next_state_im [M];

  // SLOT MERGE
  // The merge enables the stage 1 clock gate and the survivor loads, so it is built
  // from port and stage 10 flags alone.
  assign start = sample_valid & sample_first;
  assign resume = sample_valid & ~sample_first & return_open;
  assign load = start | resume;

  for (genvar s = 0; s < M; s++) begin : g_next_valid
    if (s == 0) begin : g_first
      assign next_survivor_valid[s] = start | return_survivor_valid[s];
    end else begin : g_other
      assign next_survivor_valid[s] = ~start & return_survivor_valid[s];
    end
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= load;
    end
  end

  always_ff @(posedge stage_clk) begin
    step <= start ? '0 : return_step + 1'b1;
    window <= start ? sample_window : return_window;
    decisions <= return_decisions;
    sample <= YI_W'(sample_data) + YI_W'(offset);
    survivor_valid <= next_survivor_valid;
  end

  // SURVIVORS
  // Only valid survivors load, so the branch-metric multipliers keep their inputs otherwise.
  // Each candidate has its own copy of the parent state to keep the multiplier inputs
  // off a shared high-fanout net.
  for (genvar s = 0; s < M; s++) begin : g_survivor
    assign next_state_re[s] = start ? start_re : return_state_re[s];
    assign next_state_im[s] = start ? start_im : return_state_im[s];

    // A part outside -1024 to 1023 saturates P, so the squares take 11 bits.
    always_ff @(posedge stage_clk) begin
      if (next_survivor_valid[s]) begin
        history[s] <= start ? '0 : return_history[s];
        narrow_re[s] <= next_state_re[s][NARROW_W-1:0];
        narrow_im[s] <= next_state_im[s][NARROW_W-1:0];
        power_large[s] <= next_state_re[s] < -1024 || next_state_re[s] > 1023 || next_state_im[s] < -1024 || next_state_im[s] > 1023;
      end
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_operand
      always_ff @(posedge stage_clk) begin
        if (next_survivor_valid[s]) begin
          operand_re[LEVELS*s+l] <= next_state_re[s];
          operand_im[LEVELS*s+l] <= next_state_im[s];
        end
      end
    end

    // Survivor 0 is at metric 0 after every step, so it has no metric register.
    if (s == 0) begin : g_best
      assign metric[s] = '0;
    end else begin : g_other
      always_ff @(posedge stage_clk) begin
        if (next_survivor_valid[s]) begin
          metric[s] <= start ? '0 : return_metric[s];
        end
      end
    end
  end

endmodule
