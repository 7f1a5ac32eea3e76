// Reorder of release 1.4 run beside the present one on the same inputs, compared in every cycle.
module mlse_reorder_lockstep (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  port_rst_n,
  input logic                  scan_en,
  input logic [7:0]            dec_valid,
  input logic [7:0][15:0]      dec_data,
  input logic [7:0][10:0]      dec_addr,
  input logic                  window_accepted,
  input logic                  out_ready,
  input logic [7:0]            window_done,
  input logic                  space,
  input logic                  window_sent,
  input logic                  out_valid,
  input logic [15:0]           out_data,
  input logic                  out_last
);

  logic [7:0]  reference_window_done;
  logic        reference_space;
  logic        reference_window_sent;
  logic        reference_out_valid;
  logic [15:0] reference_out_data;
  logic        reference_out_last;
  logic        reset_seen = 1'b0;
  logic        last_out_ready;
  logic        last_in_reset;
  int          cycles;
  int          mismatches;
  int          stalls;
  int          toggled_transfers;
  int          resets_in_traffic;

  mlse_top_reorder_1_4 u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (port_rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_addr        (dec_addr),
    .window_done     (reference_window_done),
    .window_accepted (window_accepted),
    .space           (reference_space),
    .window_sent     (reference_window_sent),
    .out_valid       (reference_out_valid),
    .out_ready       (out_ready),
    .out_data        (reference_out_data),
    .out_last        (reference_out_last)
  );

  // COMPARISON
  // Outputs settle after the rising edge and the bench drives inputs at the falling one, so
  // both sides are read just before the falling edge. Unknown data must match as well.
  always @(negedge clk) begin
    if (reset_seen) begin
      cycles++;
      if ({window_done, space, window_sent, out_valid, out_data, out_last} !==
          {reference_window_done, reference_space, reference_window_sent, reference_out_valid,
           reference_out_data, reference_out_last}) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("LOCKSTEP mismatch at %0t: valid %b/%b last %b/%b data %h/%h sent %b/%b space %b/%b done %b/%b",
                   $time, out_valid, reference_out_valid, out_last, reference_out_last, out_data,
                   reference_out_data, window_sent, reference_window_sent, space, reference_space,
                   window_done, reference_window_done);
        end
      end
    end
  end

  // CASES SEEN
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && port_rst_n && out_valid) begin
      if (!out_ready) begin
        stalls++;
      end else if (!last_out_ready) begin
        toggled_transfers++;
      end
    end
    if (reset_seen && (!rst_n || !port_rst_n) && !last_in_reset && out_valid) begin
      resets_in_traffic++;
    end
    last_out_ready <= out_ready;
    last_in_reset <= !rst_n || !port_rst_n;
  end

  final begin
    $display("LOCKSTEP cycles %0d", cycles);
    $display("LOCKSTEP mismatches %0d", mismatches);
    $display("LOCKSTEP stalls %0d", stalls);
    $display("LOCKSTEP transfers_after_stall %0d", toggled_transfers);
    $display("LOCKSTEP resets_in_traffic %0d", resets_in_traffic);
    if (cycles > 0 && mismatches == 0) begin
      $display("LOCKSTEP PASS");
    end else begin
      $display("LOCKSTEP FAIL");
    end
  end

endmodule

bind mlse_top_reorder mlse_reorder_lockstep u_lockstep (
  .clk             (clk),
  .rst_n           (rst_n),
  .port_rst_n      (port_rst_n),
  .scan_en         (scan_en),
  .dec_valid       (dec_valid),
  .dec_data        (dec_data),
  .dec_addr        (dec_addr),
  .window_accepted (window_accepted),
  .out_ready       (out_ready),
  .window_done     (window_done),
  .space           (space),
  .window_sent     (window_sent),
  .out_valid       (out_valid),
  .out_data        (out_data),
  .out_last        (out_last)
);
