// Shifts a pattern through every scan chain of a level's netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
`else
  localparam int CHAINS = 8;
  localparam int CLK_CHAINS = 8;
`endif
  localparam real HALF_PERIOD = 2.5;  // shift mode, 200 MHz
  localparam int ZEROS = 32;
  localparam int ONES = 32;
  localparam int PATTERN = ZEROS + ONES + 128;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;  // unknown until the pattern starts
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN];
  int first_known [CHAINS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int longest;

  // DEVICE
`ifdef SCAN_TOP
  logic hclk = 1'b0;

  mlse_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(64'd0),
    .in_tag(5'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_last(),
    .hclk(hclk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd0),
    .hwdata(32'd0),
    .hready(1'b1),
    .hreadyout(),
    .hresp(),
    .hrdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks shift at 200 MHz; hclk is offset, so that no edge of one
  // domain coincides with the other's.
  initial begin
    #1.3;
    forever #HALF_PERIOD hclk = ~hclk;
  end
`else
  mlse_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_first(1'b0),
    .smp_data(8'd0),
    .smp_win(7'd0),
    .prm_valid(1'b0),
    .prm_addr(5'd0),
    .prm_data(20'd0),
    .dec_valid(),
    .dec_data(),
    .dec_addr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #HALF_PERIOD clk = ~clk;

  // PATTERNS
  // Each chain gets a run of zeros, a run of ones and a pseudo-random tail from
  // a seed of its own, so that swapped or shortened chains cannot match.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "scan_shift: no +length%0d or +invert%0d", chain, chain);
      end
      if (length[chain] < 1) $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      if (length[chain] > longest) longest = length[chain];
      first_known[chain] = -1;
      lfsr = 16'hACE1 ^ (16'(chain) << 4) ^ 16'(chain);
      for (int position = 0; position < PATTERN; position++) begin
        if (position < ZEROS) begin
          pattern[chain][position] = 1'b0;
        end else if (position < ZEROS + ONES) begin
          pattern[chain][position] = 1'b1;
        end else begin
          pattern[chain][position] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // SHIFT
  // The bit driven at falling edge c is taken by the first flop at the next
  // rising edge, so a chain of length L shows it at falling edge c + L.
  task automatic step(input int chain, input int cycle);
    logic expected;
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
    if (cycle >= length[chain] && cycle - length[chain] < PATTERN) begin
      expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
      if (scan_out[chain] === expected) begin
        matched[chain]++;
      end else begin
        mismatched[chain]++;
        if (mismatched[chain] <= 4)
          $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
      end
    end
    scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
  endtask

  int clk_cycle = 0;
  always @(negedge clk) begin
    for (int chain = 0; chain < CLK_CHAINS; chain++) step(chain, clk_cycle);
    clk_cycle++;
  end

`ifdef SCAN_TOP
  int hclk_cycle = 0;
  always @(negedge hclk) begin
    for (int chain = CLK_CHAINS; chain < CHAINS; chain++) step(chain, hclk_cycle);
    hclk_cycle++;
  end
`endif

  // RESULTS
  initial begin
    #1;
    wait (clk_cycle > longest + PATTERN + 2);
`ifdef SCAN_TOP
    wait (hclk_cycle > length[CHAINS-1] + PATTERN + 2);
`endif
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = mismatched[chain] == 0 && matched[chain] == PATTERN && first_known[chain] == length[chain];
      $display("scan_shift: chain %0d length %0d inverted %0d first_known %0d matched %0d of %0d %s",
               chain, length[chain], invert[chain], first_known[chain], matched[chain], PATTERN,
               pass ? "PASS" : "FAIL");
      if (!pass) $error("scan_shift: chain %0d failed", chain);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
