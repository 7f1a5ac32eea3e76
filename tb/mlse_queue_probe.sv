module mlse_queue_probe #(
  parameter int TILE = 0,
  parameter int DEPTH = 0
) (
  input logic clk,
  input logic rst_n,
  input int   count
);
  import mlse_top_test_pkg::*;

  initial begin
    queue_probes++;
    queue_depth[TILE] = DEPTH;
  end

  always @(posedge clk)
    if (rst_n && count > queue_peak[TILE])
      queue_peak[TILE] = count;

endmodule

// Every feeder steps the same ring, so the one of tile 0 stands for all.
module mlse_ring_probe #(
  parameter int TILE = 0
) (
  input logic       clk,
  input logic [9:0] turn,
  input logic [9:0] slot_enable
);
  import mlse_top_test_pkg::*;

  logic [9:0] last_enable;

  initial
    if (TILE == 0)
      ring_probes++;

  always @(posedge clk) begin
    if (TILE == 0 && slot_enable != last_enable) begin
      ring_landings++;
      ring_landing_slot = $clog2(turn);
    end
    last_enable = slot_enable;
  end

endmodule

// The queue holds a head register and a body, so its occupancy is the body
// count plus the head's valid bit.
bind mlse_top_chunk_queue mlse_queue_probe #(.TILE(TILE), .DEPTH(DEPTH)) u_occupancy_probe (
  .clk   (clk),
  .rst_n (rst_n),
  .count (int'(body_count) + int'(head_valid_q))
);

bind mlse_top_feeder mlse_ring_probe #(.TILE(TILE)) u_ring_probe (
  .clk         (clk),
  .turn        (turn),
  .slot_enable (slot_enable_q)
);
