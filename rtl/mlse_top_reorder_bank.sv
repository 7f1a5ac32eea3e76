// One bank of the decision reorder, a 128x64 register file with gated read and write clocks.
module mlse_top_reorder_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [1:0]  write_lane,
  input  logic [15:0] write_chunk,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data
);

  logic        write_clk;
  logic        read_clk;
  logic [63:0] mask;

  // CLOCK GATES
  mlse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  mlse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // LANE MASK
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      mask[16*lane +: 16] = {16{write_lane == 2'(lane)}};
    end
  end

  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_row),
    .wdata_in  ({4{write_chunk}}),
    .wmask_in  (mask),
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_row),
    .rdata_out (read_data)
  );

endmodule
