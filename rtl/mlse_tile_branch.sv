// Branch metrics and candidate path metrics, ring stages 2 to 7.
module mlse_tile_branch
  import mlse_pkg::*;
#(
  localparam int DIGITS = FIELD_W / 2,
  localparam int NARROW_W = 11
) (
  input  logic [7:2]                 stage_clk,

  // model
  input  logic [3*DIGITS-1:0]        cursor_re [LEVELS],
  input  logic [3*DIGITS-1:0]        cursor_im [LEVELS],
  input  logic [SQ_W-1:0]            intensity [LEVELS],

  // survivor valid bits of stages 1 to 6
  input  logic [M-1:0]               survivor_valid [1:6],

  // stage 1
  input  logic signed [YI_W-1:0]     sample,
  input  logic [PM_W-1:0]            metric [M],
  input  logic signed [NARROW_W-1:0] narrow_re [M],
  input  logic signed [NARROW_W-1:0] narrow_im [M],
  input  logic                       power_large [M],
  input  logic signed [STATE_W-1:0]  operand_re [CAND],
  input  logic signed [STATE_W-1:0]  operand_im [CAND],

  // stage 7
  output logic [PM_W-1:0]            candidate_metric [CAND]
);

  localparam int POWER_W = 2 * NARROW_W - 1;        // square of one narrow part
  localparam int CROSS_W = STATE_W + FIELD_W;        // state part times field part
  localparam int TOTAL_W = XT_W + 2;                 // P + Q + X before clamping
  localparam int MULTIPLE_W = STATE_W + 1;           // state part times a Booth digit
  localparam int LOW_DIGITS = 3;                     // Booth digits in the low partial sum
  localparam int LOW_W = MULTIPLE_W + 2 * LOW_DIGITS - 1;
  localparam int HIGH_W = MULTIPLE_W + 2 * (DIGITS - LOW_DIGITS) - 1;
  localparam int MAG_W = 8;                          // error magnitude below saturation

  logic [M-1:0]              load [2:7];

  logic signed [YI_W-1:0]    sample_2;
  logic signed [YI_W-1:0]    sample_3;
  logic [PM_W-1:0]           metric_stage [2:6][M];

  logic [POWER_W-1:0]        square_re [M];
  logic [POWER_W-1:0]        square_im [M];
  logic                      power_large_2 [M];
  logic signed [LOW_W-1:0]   next_low_re [CAND];
  logic signed [LOW_W-1:0]   next_low_im [CAND];
  logic signed [HIGH_W-1:0]  next_high_re [CAND];
  logic signed [HIGH_W-1:0]  next_high_im [CAND];
  logic signed [LOW_W-1:0]   low_re [CAND];
  logic signed [LOW_W-1:0]   low_im [CAND];
  logic signed [HIGH_W-1:0]  high_re [CAND];
  logic signed [HIGH_W-1:0]  high_im [CAND];

  logic [POWER_W:0]          power_sum [M];
  logic [SQ_W-1:0]           power [M];
  logic signed [CROSS_W:0]   level_term [LEVELS];
  logic signed [CROSS_W:0]   cross_sum [CAND];
  logic signed [XT_W-1:0]    cross_term [CAND];

  logic signed [TOTAL_W-1:0] total [CAND];
  logic [SQ_W-1:0]           intensity_sum [CAND];
  logic signed [ERR_W-1:0]   error [CAND];

  logic                      error_large [CAND];
  logic [MAG_W-1:0]          error_magnitude [CAND];

  logic [2*MAG_W-1:0]        error_square [CAND];
  logic [SQ_W-1:0]           branch_metric [CAND];

  logic [PM_W:0]             metric_sum [CAND];

  // LOAD ENABLES
  // A stage clock runs only for a valid slot, so a candidate loads when its parent
  // survivor is valid.
  for (genvar k = 2; k <= 7; k++) begin : g_load
    assign load[k] = survivor_valid[k-1];
  end

  // PARENT METRICS
  // Survivor 0 is at metric 0 after every step, so it has no metric register.
  for (genvar s = 0; s < M; s++) begin : g_metric
    if (s == 0) begin : g_best
      for (genvar k = 2; k <= 6; k++) begin : g_stage
        assign metric_stage[k][s] = '0;
      end
    end else begin : g_other
      always_ff @(posedge stage_clk[2]) begin
        if (load[2][s]) begin
          metric_stage[2][s] <= metric[s];
        end
      end

      for (genvar k = 3; k <= 6; k++) begin : g_stage
        always_ff @(posedge stage_clk[k]) begin
          if (load[k][s]) begin
            metric_stage[k][s] <= metric_stage[k-1][s];
          end
        end
      end
    end
  end

  // STAGE 2 SQUARES AND CROSS PRODUCTS
  always_ff @(posedge stage_clk[2]) begin
    sample_2 <= sample;
  end

  for (genvar s = 0; s < M; s++) begin : g_survivor_2
    always_ff @(posedge stage_clk[2]) begin
      if (load[2][s]) begin
        square_re[s] <= narrow_re[s] * narrow_re[s];
        square_im[s] <= narrow_im[s] * narrow_im[s];
        power_large_2[s] <= power_large[s];
      end
    end

    // Radix-4 Booth products with the cursor tap, kept as a low and a high partial sum
    // that stage 3 adds. A negative digit inverts its multiple and adds its one in the
    // correction word.
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int C = LEVELS * s + l;

      always_comb begin
        logic signed [MULTIPLE_W-1:0] multiple_re;
        logic signed [MULTIPLE_W-1:0] multiple_im;
        logic [LOW_W-1:0]             low_correction_re;
        logic [LOW_W-1:0]             low_correction_im;
        logic [HIGH_W-1:0]            high_correction_re;
        logic [HIGH_W-1:0]            high_correction_im;

        next_low_re[C] = '0;
        next_low_im[C] = '0;
        next_high_re[C] = '0;
        next_high_im[C] = '0;
        low_correction_re = '0;
        low_correction_im = '0;
        high_correction_re = '0;
        high_correction_im = '0;
        for (int i = 0; i < DIGITS; i++) begin
          multiple_re = cursor_re[l][3*i+1] ? MULTIPLE_W'(operand_re[C]) <<< 1 : (cursor_re[l][3*i] ? MULTIPLE_W'(operand_re[C]) : '0);
          multiple_im = cursor_im[l][3*i+1] ? MULTIPLE_W'(operand_im[C]) <<< 1 : (cursor_im[l][3*i] ? MULTIPLE_W'(operand_im[C]) : '0);
          multiple_re = multiple_re ^ {MULTIPLE_W{cursor_re[l][3*i+2]}};
          multiple_im = multiple_im ^ {MULTIPLE_W{cursor_im[l][3*i+2]}};
          if (i < LOW_DIGITS) begin
            next_low_re[C] = next_low_re[C] + (LOW_W'(multiple_re) <<< 2*i);
            next_low_im[C] = next_low_im[C] + (LOW_W'(multiple_im) <<< 2*i);
            low_correction_re[2*i] = cursor_re[l][3*i+2];
            low_correction_im[2*i] = cursor_im[l][3*i+2];
          end else begin
            next_high_re[C] = next_high_re[C] + (HIGH_W'(multiple_re) <<< 2*(i-LOW_DIGITS));
            next_high_im[C] = next_high_im[C] + (HIGH_W'(multiple_im) <<< 2*(i-LOW_DIGITS));
            high_correction_re[2*(i-LOW_DIGITS)] = cursor_re[l][3*i+2];
            high_correction_im[2*(i-LOW_DIGITS)] = cursor_im[l][3*i+2];
          end
        end
        next_low_re[C] = next_low_re[C] + low_correction_re;
        next_low_im[C] = next_low_im[C] + low_correction_im;
        next_high_re[C] = next_high_re[C] + high_correction_re;
        next_high_im[C] = next_high_im[C] + high_correction_im;
      end

      always_ff @(posedge stage_clk[2]) begin
        if (load[2][s]) begin
          low_re[C] <= next_low_re[C];
          low_im[C] <= next_low_im[C];
          high_re[C] <= next_high_re[C];
          high_im[C] <= next_high_im[C];
        end
      end
    end
  end

  // STAGE 3 ROUNDED POWER AND CROSS TERM
  // The level intensity joins the cross-term sum above the rounding point, so stage 4
  // adds two terms only.
  always_ff @(posedge stage_clk[3]) begin
    sample_3 <= sample_2;
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_level_term
    assign level_term[l] = {(CROSS_W+1-SQ_W-7)'(0), intensity[l], 7'd64};
  end

  for (genvar s = 0; s < M; s++) begin : g_survivor_3
    assign power_sum[s] = (POWER_W+1)'(square_re[s]) + (POWER_W+1)'(square_im[s]) + (POWER_W+1)'(128);

    always_ff @(posedge stage_clk[3]) begin
      if (load[3][s]) begin
        power[s] <= power_large_2[s] || |power_sum[s][POWER_W:SQ_W+8] ? '1 : power_sum[s][SQ_W+7:8];
      end
    end

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      assign cross_sum[LEVELS*s+l] = (CROSS_W+1)'(low_re[LEVELS*s+l]) + ((CROSS_W+1)'(high_re[LEVELS*s+l]) <<< 2*LOW_DIGITS)
                                   + (CROSS_W+1)'(low_im[LEVELS*s+l]) + ((CROSS_W+1)'(high_im[LEVELS*s+l]) <<< 2*LOW_DIGITS)
                                   + level_term[l];

      // The state parts stay within five table entries, so X + Q fits 16 bits.
      always_ff @(posedge stage_clk[3]) begin
        if (load[3][s]) begin
          cross_term[LEVELS*s+l] <= cross_sum[LEVELS*s+l][XT_W+6:7];
        end
      end
    end
  end

  // STAGE 4 INTENSITY AND ERROR
  // A large negative offset can take the error below -4096. It then wraps to 3073 or
  // more, which still saturates the branch metric.
  for (genvar s = 0; s < M; s++) begin : g_survivor_4
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int C = LEVELS * s + l;

      assign total[C] = TOTAL_W'(power[s]) + TOTAL_W'(cross_term[C]);
      assign intensity_sum[C] = total[C] < 0 ? '0 : (total[C] > TOTAL_W'(4095) ? '1 : total[C][SQ_W-1:0]);

      always_ff @(posedge stage_clk[4]) begin
        if (load[4][s]) begin
          error[C] <= ERR_W'(sample_3) - ERR_W'({1'b0, intensity_sum[C]});
        end
      end
    end
  end

  // STAGE 5 ERROR MAGNITUDE
  for (genvar s = 0; s < M; s++) begin : g_survivor_5
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int C = LEVELS * s + l;

      always_ff @(posedge stage_clk[5]) begin
        if (load[5][s]) begin
          error_large[C] <= error[C] > ERR_W'(255) || error[C] < -ERR_W'(255);
          error_magnitude[C] <= error[C] < 0 ? MAG_W'(-error[C]) : MAG_W'(error[C]);
        end
      end
    end
  end

  // STAGE 6 ERROR SQUARE
  // A magnitude of 256 or more squares to 4096 or more after rounding, so it saturates directly.
  for (genvar s = 0; s < M; s++) begin : g_survivor_6
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int C = LEVELS * s + l;

      assign error_square[C] = error_magnitude[C] * error_magnitude[C] + (2*MAG_W)'(8);

      always_ff @(posedge stage_clk[6]) begin
        if (load[6][s]) begin
          branch_metric[C] <= error_large[C] ? '1 : error_square[C][2*MAG_W-1:4];
        end
      end
    end
  end

  // STAGE 7 METRIC ADD
  for (genvar s = 0; s < M; s++) begin : g_survivor_7
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int C = LEVELS * s + l;

      assign metric_sum[C] = (PM_W+1)'(metric_stage[6][s]) + (PM_W+1)'(branch_metric[C]);

      // The children of survivor 0 carry the branch metric alone, which fits its 12 bits.
      if (s == 0) begin : g_best
        logic [SQ_W-1:0] best_metric;

        always_ff @(posedge stage_clk[7]) begin
          if (load[7][s]) begin
            best_metric <= branch_metric[C];
          end
        end

        assign candidate_metric[C] = PM_W'(best_metric);
      end else begin : g_other
        always_ff @(posedge stage_clk[7]) begin
          if (load[7][s]) begin
            candidate_metric[C] <= metric_sum[C][PM_W] ? '1 : metric_sum[C][PM_W-1:0];
          end
        end
      end
    end
  end

endmodule
