// Checks that the control outputs of mlse_top are known in every cycle after reset.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF = 0.34;   // 1.47 GHz
  localparam real HCLK_HALF = 1.25;  // 400 MHz
  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_HCLK_CYCLES = 12;
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int READ_TIMEOUT = 200;
  localparam int TILES = 8;
  localparam int CLK_OUTPUTS = 3 + TILES;
  localparam int HCLK_OUTPUTS = 2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;

  wire in_ready;
  wire out_valid;
  wire [15:0] out_data;
  wire out_last;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire [8:0] scan_out;
  wire hready = hresetn ? hreadyout : 1'b1;  // the only slave on the bus

  // DEVICE
  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'd0),
    .in_tag(5'd0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .out_last(out_last),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(1'b0),
    .hsize(hsize),
    .hwdata(32'd0),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #CLK_HALF clk = ~clk;
  initial begin
    #0.9;
    forever #HCLK_HALF hclk = ~hclk;
  end

  // OBSERVED OUTPUTS
  wire [CLK_OUTPUTS-1:0] clk_outputs = {
    dut.u_tile_7.dec_valid, dut.u_tile_6.dec_valid, dut.u_tile_5.dec_valid, dut.u_tile_4.dec_valid,
    dut.u_tile_3.dec_valid, dut.u_tile_2.dec_valid, dut.u_tile_1.dec_valid, dut.u_tile_0.dec_valid,
    out_last, out_valid, in_ready
  };
  wire [HCLK_OUTPUTS-1:0] hclk_outputs = {hresp, hreadyout};

  function automatic string clk_name(int index);
    case (index)
      0: return "in_ready";
      1: return "out_valid";
      2: return "out_last";
      default: return $sformatf("u_tile_%0d.dec_valid", index - 3);
    endcase
  endfunction

  function automatic string hclk_name(int index);
    return index == 0 ? "hreadyout" : "hresp";
  endfunction

  // Outputs are sampled at each falling edge of their own clock. Checking starts
  // at the end of the minimum reset length, by which the reset has acted.
  int clk_cycle = 0;
  int hclk_cycle = 0;
  bit checking = 1'b0;
  int clk_known_from [CLK_OUTPUTS];
  int hclk_known_from [HCLK_OUTPUTS];
  int clk_unknown [CLK_OUTPUTS];
  int hclk_unknown [HCLK_OUTPUTS];
  int clk_checked = 0;
  int hclk_checked = 0;

  initial begin
    foreach (clk_known_from[index]) clk_known_from[index] = -1;
    foreach (hclk_known_from[index]) hclk_known_from[index] = -1;
  end

  always @(negedge clk) begin
    for (int index = 0; index < CLK_OUTPUTS; index++) begin
      if ($isunknown(clk_outputs[index])) begin
        clk_known_from[index] = -1;
        if (checking) begin
          clk_unknown[index]++;
          if (clk_unknown[index] <= 3)
            $display("xcheck: %s is %b at clk cycle %0d", clk_name(index), clk_outputs[index], clk_cycle);
        end
      end else if (clk_known_from[index] < 0) begin
        clk_known_from[index] = clk_cycle;
      end
    end
    if (checking) clk_checked++;
    clk_cycle++;
  end

  always @(negedge hclk) begin
    for (int index = 0; index < HCLK_OUTPUTS; index++) begin
      if ($isunknown(hclk_outputs[index])) begin
        hclk_known_from[index] = -1;
        if (checking) begin
          hclk_unknown[index]++;
          if (hclk_unknown[index] <= 3)
            $display("xcheck: %s is %b at hclk cycle %0d", hclk_name(index), hclk_outputs[index], hclk_cycle);
        end
      end else if (hclk_known_from[index] < 0) begin
        hclk_known_from[index] = hclk_cycle;
      end
    end
    if (checking) hclk_checked++;
    hclk_cycle++;
  end

  // RESET
  // Both resets are held for the longer of their minimum lengths, counted on
  // both clocks from the all-unknown start.
  initial begin
    wait (clk_cycle >= RESET_CLK_CYCLES && hclk_cycle >= RESET_HCLK_CYCLES);
    checking = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // AHB READ
  // CTRL crosses into the core's clock, so the read waits for the core's answer.
  bit read_done = 1'b0;
  bit read_passed = 1'b0;
  int read_wait = 0;

  initial begin
    wait (checking);
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge hclk);
    while (hready !== 1'b1) @(negedge hclk);
    hsel = 1'b1;
    haddr = 12'h000;
    htrans = 2'b10;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1 && read_wait < READ_TIMEOUT) begin
      @(negedge hclk);
      read_wait++;
    end
    read_passed = hreadyout === 1'b1 && hresp === 1'b0 && hrdata === 32'h0;
    $display("xcheck: read CTRL after %0d wait cycles: hreadyout %b hresp %b hrdata %h %s",
             read_wait, hreadyout, hresp, hrdata, read_passed ? "PASS" : "FAIL");
    read_done = 1'b1;
  end

  // RESULTS
  initial begin
    #5000;
    $fatal(1, "xcheck: timed out, read %s", read_done ? "done" : "not done");
  end

  initial begin
    wait (read_done);
    repeat (TAIL_CYCLES) @(posedge clk);
    @(negedge clk);
    for (int index = 0; index < CLK_OUTPUTS; index++) begin
      $display("xcheck: %s known from clk cycle %0d, unknown in %0d of %0d cycles after reset %s",
               clk_name(index), clk_known_from[index], clk_unknown[index], clk_checked,
               clk_unknown[index] == 0 ? "PASS" : "FAIL");
      if (clk_unknown[index] != 0) $error("xcheck: %s unknown after reset", clk_name(index));
    end
    for (int index = 0; index < HCLK_OUTPUTS; index++) begin
      $display("xcheck: %s known from hclk cycle %0d, unknown in %0d of %0d cycles after reset %s",
               hclk_name(index), hclk_known_from[index], hclk_unknown[index], hclk_checked,
               hclk_unknown[index] == 0 ? "PASS" : "FAIL");
      if (hclk_unknown[index] != 0) $error("xcheck: %s unknown after reset", hclk_name(index));
    end
    if (!read_passed) $error("xcheck: the read of CTRL failed");
    $display("xcheck: done");
    $finish;
  end

endmodule
