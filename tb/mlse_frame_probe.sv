module mlse_frame_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic [11:2] bundle_addr,
  input logic        bundle_write,
  input logic        acknowledge,
  input logic        frame_clear,
  input logic        frame_error,
  input logic [31:0] frame_errors
);
  import mlse_tb_pkg::*;

  localparam logic [11:2] FRAME_ERR_WORD = 10'(ADDR_FRAME_ERR >> 2);

  bit reset_seen = 0;
  int clear_writes = 0;
  int clears_with_error = 0;

  always @(posedge clk)
    if (!rst_n)
      reset_seen = 1;

  // ONE CLEAR PER WRITE
  // An access runs from the cycle of its start to the rise of the
  // acknowledge. A core reset ends it with no acknowledge, and it is not
  // judged then.
  bit          access_open = 0;
  bit          access_clears = 0;
  logic [11:2] access_addr;
  int          access_clear_cycles = 0;
  bit          last_acknowledge = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      access_open = 0;
    end else if (reset_seen) begin
      if (acknowledge && !last_acknowledge && access_open) begin
        access_open = 0;
        if (access_clears)
          clear_writes++;
        check(access_clear_cycles == int'(access_clears),
              $sformatf("clear strobe high in %0d cycles of the %s at 0x%03h", access_clear_cycles,
                        access_clears ? "FRAME_ERR write" : "access", {access_addr, 2'b00}));
      end

      if (frame_clear) begin
        check(access_open && access_clears, "clear strobe high outside a register write to FRAME_ERR");
        access_clear_cycles++;
      end

      if (start) begin
        access_open = 1;
        access_addr = bundle_addr;
        access_clears = bundle_write && bundle_addr == FRAME_ERR_WORD;
        access_clear_cycles = 0;
      end
    end
    last_acknowledge = acknowledge;
  end

  // COUNT AFTER A CLEAR OR AN ERROR
  // Each edge judges the cycle before it, from the values kept at that edge.
  bit          last_judged = 0;
  bit          last_clear;
  bit          last_error;
  logic [31:0] last_count;

  always @(posedge clk) begin
    if (last_judged && last_clear && frame_errors != 32'd0)
      fail($sformatf("FRAME_ERR count %0d after a cycle with the clear (framing error %0b in that cycle)",
                     frame_errors, last_error));
    if (last_judged && last_error && !last_clear && frame_errors != last_count + 32'd1)
      fail($sformatf("FRAME_ERR count %0d after a framing error, expected %0d", frame_errors,
                     last_count + 32'd1));

    // CLEAR AND ERROR IN ONE CYCLE
    if (reset_seen && rst_n && frame_clear && frame_error)
      clears_with_error++;

    last_judged = reset_seen && rst_n;
    last_clear = frame_clear;
    last_error = frame_error;
    last_count = frame_errors;
  end

  final begin
    $display("frame clear writes judged: %0d", clear_writes);
    $display("frame clear with error in cycle: %0d", clears_with_error);
  end

endmodule

bind mlse_top_control mlse_frame_probe u_frame_probe (
  .clk          (clk),
  .rst_n        (rst_n),
  .start        (start),
  .bundle_addr  (bundle_addr),
  .bundle_write (bundle_write),
  .acknowledge  (acknowledge_q),
  .frame_clear  (frame_clear),
  .frame_error  (frame_error),
  .frame_errors (frame_errors)
);
