// Parameter registers of the tile, one copy of a model table set.
module mlse_tile_model
  import mlse_pkg::*;
#(
  localparam int DIGITS = FIELD_W / 2
) (
  input  logic                      clk,
  input  logic                      write_valid,
  input  logic [4:0]                write_address,
  input  logic [PRM_W-1:0]          write_data,
  output logic [3*DIGITS-1:0]       cursor_re [LEVELS],
  output logic [3*DIGITS-1:0]       cursor_im [LEVELS],
  output logic signed [FIELD_W-1:0] field_re [1:TAPS-1][LEVELS],
  output logic signed [FIELD_W-1:0] field_im [1:TAPS-1][LEVELS],
  output logic [SQ_W-1:0]           intensity [LEVELS],
  output logic signed [FIELD_W-1:0] offset,
  output logic signed [STATE_W-1:0] start_re,
  output logic signed [STATE_W-1:0] start_im
);

  logic [FIELD_W:0]          window_re;
  logic [FIELD_W:0]          window_im;
  logic [3*DIGITS-1:0]       digits_re;
  logic [3*DIGITS-1:0]       digits_im;
  logic signed [FIELD_W-1:0] write_re;
  logic signed [FIELD_W-1:0] write_im;
  logic                      start_write;
  logic signed [STATE_W-1:0] next_start_re;
  logic signed [STATE_W-1:0] next_start_im;

  // CURSOR TAP IN BOOTH FORM
  // Tap 0 feeds only the cross-term multipliers. It is stored as radix-4 Booth digits
  // {negative, two, one}, so no recoding sits in the multiplier path.
  assign window_re = {write_data[2*FIELD_W-1:FIELD_W], 1'b0};
  assign window_im = {write_data[FIELD_W-1:0], 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign digits_re[3*i+2] = window_re[2*i+2];
    assign digits_re[3*i+1] = window_re[2*i+2 -: 3] == 3'b100 || window_re[2*i+2 -: 3] == 3'b011;
    assign digits_re[3*i] = window_re[2*i+1] ^ window_re[2*i];
    assign digits_im[3*i+2] = window_im[2*i+2];
    assign digits_im[3*i+1] = window_im[2*i+2 -: 3] == 3'b100 || window_im[2*i+2 -: 3] == 3'b011;
    assign digits_im[3*i] = window_im[2*i+1] ^ window_im[2*i];
  end

  for (genvar l = 0; l < LEVELS; l++) begin : g_cursor
    always_ff @(posedge clk) begin
      if (write_valid && write_address == 5'(l)) begin
        cursor_re[l] <= digits_re;
        cursor_im[l] <= digits_im;
      end
    end
  end

  // FIELD PRODUCTS OF TAPS 1 TO 5
  for (genvar k = 1; k < TAPS; k++) begin : g_tap
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      always_ff @(posedge clk) begin
        if (write_valid && write_address == 5'(LEVELS * k + l)) begin
          field_re[k][l] <= write_data[2*FIELD_W-1:FIELD_W];
          field_im[k][l] <= write_data[FIELD_W-1:0];
        end
      end
    end
  end

  // START STATE
  // Field state of an all-level-0 past, taps 1 to 5. It is summed with the entry being
  // written, so it is ready in the same cycle as the field products.
  assign write_re = write_data[2*FIELD_W-1:FIELD_W];
  assign write_im = write_data[FIELD_W-1:0];

  always_comb begin
    start_write = 1'b0;
    next_start_re = '0;
    next_start_im = '0;
    for (int k = 1; k < TAPS; k++) begin
      start_write = start_write | (write_address == 5'(LEVELS * k));
      if (write_address == 5'(LEVELS * k)) begin
        next_start_re = next_start_re + STATE_W'(write_re);
        next_start_im = next_start_im + STATE_W'(write_im);
      end else begin
        next_start_re = next_start_re + STATE_W'(field_re[k][0]);
        next_start_im = next_start_im + STATE_W'(field_im[k][0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid && start_write) begin
      start_re <= next_start_re;
      start_im <= next_start_im;
    end
  end

  // LEVEL INTENSITIES
  for (genvar l = 0; l < LEVELS; l++) begin : g_intensity
    always_ff @(posedge clk) begin
      if (write_valid && write_address == 5'(PRM_Q_BASE + l)) begin
        intensity[l] <= write_data[SQ_W-1:0];
      end
    end
  end

  // SAMPLE OFFSET
  always_ff @(posedge clk) begin
    if (write_valid && write_address == 5'(PRM_YOFF)) begin
      offset <= write_data[FIELD_W-1:0];
    end
  end

endmodule
