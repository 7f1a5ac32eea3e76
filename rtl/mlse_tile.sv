// Detector tile, ten interleaved block slots in a ten-stage recursion ring.
module mlse_tile
  import mlse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     smp_valid,
  input  logic                     smp_first,
  input  logic [SMP_W-1:0]         smp_data,
  input  logic [WIN_W-1:0]         smp_win,

  input  logic                     prm_valid,
  input  logic [4:0]               prm_addr,
  input  logic [PRM_W-1:0]         prm_data,

  output logic                     dec_valid,
  output logic [15:0]              dec_data,
  output logic [WIN_W+CHUNK_W-1:0] dec_addr,

  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  localparam int STEP_W = $clog2(WIN_LEN);
  localparam int HIST_W = 2 * (HIST - 1);        // h[23] leaves as the decision
  localparam int NARROW_W = 11;
  localparam int CHUNK_BITS = 16;
  localparam int PARTIAL_W = CHUNK_BITS - 2;

  logic                       reset;
  logic                       gated_clk;
  logic                       clock_enable;
  logic                       model_clk;
  logic [10:1]                stage_enable;
  logic [10:1]                stage_clk;

  logic                       sample_valid;
  logic                       sample_first;
  logic signed [SMP_W-1:0]    sample_data;
  logic [WIN_W-1:0]           sample_window;
  logic                       write_valid;
  logic [4:0]                 write_address;
  logic [PRM_W-1:0]           write_data;

  logic [3*FIELD_W/2-1:0]     cursor_re [LEVELS];
  logic [3*FIELD_W/2-1:0]     cursor_im [LEVELS];
  logic signed [FIELD_W-1:0]  field_re [1:TAPS-1][LEVELS];
  logic signed [FIELD_W-1:0]  field_im [1:TAPS-1][LEVELS];
  logic [SQ_W-1:0]            intensity [LEVELS];
  logic signed [FIELD_W-1:0]  offset;
  logic signed [STATE_W-1:0]  start_re;
  logic signed [STATE_W-1:0]  start_im;

  logic [10:1]                slot_valid;
  logic [M-1:0]               survivor_valid [1:10];
  logic [HIST_W-1:0]          history [1:10][M];

  logic                       head_load;
  logic [STEP_W-1:0]          head_step;
  logic [WIN_W-1:0]           head_window;
  logic [PARTIAL_W-1:0]       head_decisions;
  logic signed [YI_W-1:0]     head_sample;
  logic [PM_W-1:0]            head_metric [M];
  logic signed [NARROW_W-1:0] head_narrow_re [M];
  logic signed [NARROW_W-1:0] head_narrow_im [M];
  logic                       head_power_large [M];
  logic signed [STATE_W-1:0]  head_operand_re [CAND];
  logic signed [STATE_W-1:0]  head_operand_im [CAND];

  logic [PM_W-1:0]            candidate_metric [CAND];

  logic [STEP_W-1:0]          rank_step;
  logic [WIN_W-1:0]           rank_window;
  logic [PARTIAL_W-1:0]       rank_decisions;
  logic                       decision_take;
  logic                       chunk_done;
  logic                       chunk_last;
  logic [CHUNK_W-1:0]         rank_chunk_number;
  logic [PM_W-1:0]            rank_metric [CAND];
  logic [CAND-1:0]            metric_select [M];
  logic [CAND-1:0]            state_select [M];
  logic [M-1:0]               parent [M];
  logic [1:0]                 level [M];
  logic signed [STATE_W-1:0]  candidate_re [CAND];
  logic signed [STATE_W-1:0]  candidate_im [CAND];

  logic [STEP_W-1:0]          return_step;
  logic [WIN_W-1:0]           return_window;
  logic [PARTIAL_W-1:0]       return_decisions;
  logic [PM_W-1:0]            return_metric [M];
  logic signed [STATE_W-1:0]  return_state_re [M];
  logic signed [STATE_W-1:0]  return_state_im [M];
  logic                       slot_open;
  logic                       chunk_pending;
  logic [CHUNK_BITS-1:0]      chunk_data;
  logic [CHUNK_W-1:0]         chunk_number;

  // PORT REGISTERS
  // These run on the free clock, so a sample or a model write reaches the root gate enable.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
      write_valid <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      write_valid <= prm_valid;
      dec_valid <= chunk_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      sample_first <= smp_first;
      sample_data <= smp_data;
      sample_window <= smp_win;
    end
  end

  always_ff @(posedge clk) begin
    if (prm_valid) begin
      write_address <= prm_addr;
      write_data <= prm_data;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_pending) begin
      dec_data <= chunk_data;
      dec_addr <= {return_window, chunk_number};
    end
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // ROOT CLOCK GATE
  assign clock_enable = reset | sample_valid | write_valid | chunk_pending | (|slot_valid);

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // MODEL AND STAGE CLOCK GATES
  // A stage clock runs only in cycles where its stage loads a valid slot. The enables
  // are flop outputs, or the head merge of three flags, because each gate's clock pin
  // sits ahead of its registers in the tree and leaves little setup time.
  mlse_clock_gate u_model_clock_gate (
    .clk         (gated_clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (model_clk)
  );

  assign stage_enable[1] = head_load;
  assign stage_enable[10:2] = slot_valid[9:1];

  for (genvar k = 1; k <= 10; k++) begin : g_stage
    mlse_clock_gate u_clock_gate (
      .clk         (gated_clk),
      .enable      (stage_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // MODEL REGISTERS
  mlse_tile_model u_model (
    .clk           (model_clk),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .cursor_re     (cursor_re),
    .cursor_im     (cursor_im),
    .field_re      (field_re),
    .field_im      (field_im),
    .intensity     (intensity),
    .offset        (offset),
    .start_re      (start_re),
    .start_im      (start_im)
  );

  // STAGE 1
  mlse_tile_head u_head (
    .clk                   (gated_clk),
    .stage_clk             (stage_clk[1]),
    .reset                 (reset),
    .sample_valid          (sample_valid),
    .sample_first          (sample_first),
    .sample_data           (sample_data),
    .sample_window         (sample_window),
    .start_re              (start_re),
    .start_im              (start_im),
    .offset                (offset),
    .return_open           (slot_open),
    .return_step           (return_step),
    .return_window         (return_window),
    .return_decisions      (return_decisions),
    .return_survivor_valid (survivor_valid[10]),
    .return_metric         (return_metric),
    .return_history        (history[10]),
    .return_state_re       (return_state_re),
    .return_state_im       (return_state_im),
    .load                  (head_load),
    .slot_valid            (slot_valid[1]),
    .step                  (head_step),
    .window                (head_window),
    .decisions             (head_decisions),
    .sample                (head_sample),
    .survivor_valid        (survivor_valid[1]),
    .metric                (head_metric),
    .history               (history[1]),
    .narrow_re             (head_narrow_re),
    .narrow_im             (head_narrow_im),
    .power_large           (head_power_large),
    .operand_re            (head_operand_re),
    .operand_im            (head_operand_im)
  );

  // STAGES 2 TO 9 CONTROL AND HISTORY
  mlse_tile_carry u_carry (
    .clk                 (gated_clk),
    .stage_clk           (stage_clk[9:2]),
    .reset               (reset),
    .head_valid          (slot_valid[1]),
    .head_step           (head_step),
    .head_window         (head_window),
    .head_decisions      (head_decisions),
    .head_survivor_valid (survivor_valid[1]),
    .head_history        (history[1]),
    .slot_valid          (slot_valid[9:2]),
    .survivor_valid      (survivor_valid[2:9]),
    .history             (history[2:9]),
    .step                (rank_step),
    .window              (rank_window),
    .decisions           (rank_decisions),
    .decision_take       (decision_take),
    .chunk_done          (chunk_done),
    .chunk_last          (chunk_last),
    .chunk_number        (rank_chunk_number)
  );

  // STAGES 2 TO 7 BRANCH METRICS
  mlse_tile_branch u_branch (
    .stage_clk        (stage_clk[7:2]),
    .cursor_re        (cursor_re),
    .cursor_im        (cursor_im),
    .intensity        (intensity),
    .survivor_valid   (survivor_valid[1:6]),
    .sample           (head_sample),
    .metric           (head_metric),
    .narrow_re        (head_narrow_re),
    .narrow_im        (head_narrow_im),
    .power_large      (head_power_large),
    .operand_re       (head_operand_re),
    .operand_im       (head_operand_im),
    .candidate_metric (candidate_metric)
  );

  // STAGES 8 AND 9 SORTER
  mlse_tile_sorter u_sorter (
    .stage_clk        (stage_clk[9:8]),
    .survivor_valid   (survivor_valid[7:8]),
    .candidate_metric (candidate_metric),
    .metric           (rank_metric),
    .metric_select    (metric_select),
    .state_select     (state_select),
    .parent           (parent),
    .level            (level)
  );

  // STAGES 8 AND 9 CANDIDATE FIELD STATES
  mlse_tile_field u_field (
    .stage_clk      (stage_clk[9:8]),
    .field_re       (field_re),
    .field_im       (field_im),
    .survivor_valid (survivor_valid[7:8]),
    .history        (history[7]),
    .state_re       (candidate_re),
    .state_im       (candidate_im)
  );

  // STAGE 10
  mlse_tile_select u_select (
    .clk               (gated_clk),
    .stage_clk         (stage_clk[10]),
    .reset             (reset),
    .slot_valid_in     (slot_valid[9]),
    .step_in           (rank_step),
    .window_in         (rank_window),
    .decisions_in      (rank_decisions),
    .decision_take     (decision_take),
    .chunk_done        (chunk_done),
    .chunk_last        (chunk_last),
    .chunk_number_in   (rank_chunk_number),
    .survivor_valid_in (survivor_valid[9]),
    .history_in        (history[9]),
    .candidate_metric  (rank_metric),
    .candidate_re      (candidate_re),
    .candidate_im      (candidate_im),
    .metric_select     (metric_select),
    .state_select      (state_select),
    .parent            (parent),
    .level             (level),
    .slot_valid        (slot_valid[10]),
    .slot_open         (slot_open),
    .step              (return_step),
    .window            (return_window),
    .decisions         (return_decisions),
    .survivor_valid    (survivor_valid[10]),
    .metric            (return_metric),
    .history           (history[10]),
    .state_re          (return_state_re),
    .state_im          (return_state_im),
    .chunk_pending     (chunk_pending),
    .chunk_data        (chunk_data),
    .chunk_number      (chunk_number)
  );

endmodule
