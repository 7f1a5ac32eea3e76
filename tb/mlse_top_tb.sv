module mlse_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_tb_pkg::*;
  import mlse_top_test_pkg::*;

  mlse_tb_if bus ();

  // PINS
  // The classes drive the interface. Its inputs reach the block through
  // these copies, made by module processes, because the simulator does not
  // always carry a class write through a port.
  logic        rst_n_pin;
  logic        hresetn_pin;
  logic        in_valid_pin;
  logic [63:0] in_data_pin;
  logic [4:0]  in_tag_pin;
  logic        out_ready_pin;
  logic        hsel_pin;
  logic [11:0] haddr_pin;
  logic [1:0]  htrans_pin;
  logic        hwrite_pin;
  logic [2:0]  hsize_pin;
  logic [31:0] hwdata_pin;
  logic        other_phase_pin;
  logic        other_ready_pin;
  logic        scan_en = 0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  // Another slave drives the bus ready in its own data phases
  wire         hready = other_phase_pin ? other_ready_pin : bus.hreadyout;

  always @(bus.rst_n or bus.hresetn) begin
    rst_n_pin = bus.rst_n;
    hresetn_pin = bus.hresetn;
  end

  always @(negedge bus.clk) begin
    #0.001;
    in_valid_pin = bus.in_valid;
    in_data_pin = bus.in_data;
    in_tag_pin = bus.in_tag;
    out_ready_pin = bus.out_ready;
  end

  always @(negedge bus.hclk) begin
    #0.001;
    hsel_pin = bus.hsel;
    haddr_pin = bus.haddr;
    htrans_pin = bus.htrans;
    hwrite_pin = bus.hwrite;
    hsize_pin = bus.hsize;
    hwdata_pin = bus.hwdata;
    other_phase_pin = bus.other_phase;
    other_ready_pin = bus.other_ready;
  end

  mlse_top dut (
    .clk       (bus.clk),
    .rst_n     (rst_n_pin),
    .in_valid  (in_valid_pin),
    .in_ready  (bus.in_ready),
    .in_data   (in_data_pin),
    .in_tag    (in_tag_pin),
    .out_valid (bus.out_valid),
    .out_ready (out_ready_pin),
    .out_data  (bus.out_data),
    .out_last  (bus.out_last),
    .hclk      (bus.hclk),
    .hresetn   (hresetn_pin),
    .hsel      (hsel_pin),
    .haddr     (haddr_pin),
    .htrans    (htrans_pin),
    .hwrite    (hwrite_pin),
    .hsize     (hsize_pin),
    .hwdata    (hwdata_pin),
    .hready    (hready),
    .hreadyout (bus.hreadyout),
    .hresp     (bus.hresp),
    .hrdata    (bus.hrdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SETTINGS
  realtime clk_period = 0.68;
  realtime hclk_period = 2.5;
  string   test_name = "workload";
  int      seed = 1;
  string   cases = "tests/cases";
  longint  watchdog_ns = 400000;

  // CASE DATA
  initial begin
    int base;
    void'($value$plusargs("cases=%s", cases));
    foreach (case_samples[word])
      case_samples[word] = {1'b1, 64'h0};
    foreach (case_results[chunk])
      case_results[chunk] = {1'b1, 16'h0};
    foreach (case_parameters[entry])
      case_parameters[entry] = {1'b1, 20'h0};
    for (int set = 0; set < CASE_SETS; set++) begin
      base = set * CASE_WINDOWS * BEATS;
      $readmemh($sformatf("%s/set%0d_in.hex", cases, case_file_set(set)), case_samples, base,
                base + CASE_WINDOWS * BEATS - 1);
      base = set * CASE_WINDOWS * CHUNKS;
      $readmemh($sformatf("%s/set%0d_m%0d_exp.hex", cases, case_file_set(set), mlse_pkg::M), case_results, base,
                base + CASE_WINDOWS * CHUNKS - 1);
    end
    $readmemh({cases, "/params.hex"}, case_parameters);
    foreach (case_samples[word])
      if (case_samples[word][64]) begin
        fail($sformatf("sample word %0d missing from %s", word, cases));
        break;
      end
    foreach (case_results[chunk])
      if (case_results[chunk][16]) begin
        fail($sformatf("result chunk %0d missing from %s for M = %0d", chunk, cases, mlse_pkg::M));
        break;
      end
    foreach (case_parameters[entry])
      if (case_parameters[entry][20]) begin
        fail($sformatf("parameter entry %0d missing from %s", entry, cases));
        break;
      end
  end

  // CLOCKS
  initial begin
    realtime hclk_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_seed(seed);
    hclk_phase = random_below(HCLK_PERIOD_PS) * 0.001;
    bus.clk = 0;
    bus.hclk = 0;
    fork
      forever begin
        #(clk_period / 2);
        bus.clk = ~bus.clk;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_period / 2);
          bus.hclk = ~bus.hclk;
        end
      end
    join_none
  end

  // WATCHDOG
  initial begin
    #1;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    finish();
  end

  // RESET WINDOWS
  // A reset passes a two-flop synchronizer, so the ports follow it from
  // the fourth edge after the pin falls. They stay quiet for three edges
  // after it rises.
  int core_low_edges = 0;
  int core_high_edges = 0;
  int ahb_low_edges = 0;
  int ahb_high_edges = 0;

  always @(posedge bus.clk) begin
    if (!bus.rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4 && (bus.in_ready || bus.out_valid))
        fail($sformatf("in_ready %0b out_valid %0b on edge %0d of core reset", bus.in_ready, bus.out_valid,
                       core_low_edges));
    end else begin
      core_high_edges++;
      if (core_high_edges <= 3 && core_low_edges >= 4 && (bus.in_ready || bus.out_valid))
        fail($sformatf("in_ready %0b out_valid %0b on edge %0d after core reset", bus.in_ready, bus.out_valid,
                       core_high_edges));
      if (core_high_edges > 3)
        core_low_edges = 0;
    end
  end

  always @(posedge bus.hclk) begin
    if (!bus.hresetn) begin
      ahb_low_edges++;
      ahb_high_edges = 0;
      if (ahb_low_edges >= 4 && (!bus.hreadyout || bus.hresp))
        fail($sformatf("hreadyout %0b hresp %0b in AHB reset", bus.hreadyout, bus.hresp));
    end else begin
      ahb_high_edges++;
      if (ahb_high_edges <= 2 && ahb_low_edges >= 4 && (!bus.hreadyout || bus.hresp))
        fail($sformatf("hreadyout %0b hresp %0b on edge %0d after AHB reset", bus.hreadyout, bus.hresp,
                       ahb_high_edges));
      if (ahb_high_edges > 2)
        ahb_low_edges = 0;
    end
  end

  // AHB OUTPUTS IN EVERY CYCLE
  // hrdata changes only at the end of a read's data phase with an OKAY
  // response, and reads zero once the AHB reset has acted until the next
  // read. hreadyout is high and hresp low outside this slave's data
  // phases, and hresp rises only for the two cycles of an ERROR response.
  bit          rdata_known = 0;
  logic [31:0] rdata_held;
  bit          data_phase = 0;      // a transfer of this slave is in its data phase
  bit          data_phase_read = 0;
  bit          error_first = 0;     // the last edge saw the first ERROR cycle
  int          rdata_failures = 0;
  int          rdata_reset_edges = 0;

  always @(posedge bus.hclk) begin
    bit completes;
    rdata_reset_edges = bus.hresetn ? 0 : rdata_reset_edges + 1;
    if (rdata_reset_edges >= 4) begin
      rdata_known = 1;
      rdata_held = '0;
      data_phase = 0;
      error_first = 0;
    end
    completes = data_phase && hready;

    if (rdata_known && !(completes && data_phase_read && !bus.hresp) && bus.hrdata !== rdata_held) begin
      rdata_failures++;
      if (rdata_failures <= 5)
        fail($sformatf("hrdata %08h outside a read completion, expected %08h from the last read or AHB reset",
                       bus.hrdata, rdata_held));
    end
    if (rdata_known && completes && data_phase_read && !bus.hresp)
      rdata_held = bus.hrdata;

    if (rdata_known && bus.hresetn) begin
      if (!data_phase && (!bus.hreadyout || bus.hresp))
        fail($sformatf("hreadyout %0b hresp %0b with no transfer in its data phase", bus.hreadyout, bus.hresp));
      if (bus.hresp && bus.hreadyout && !error_first)
        fail("hresp with hreadyout high without the first ERROR cycle before it");
    end
    error_first = data_phase && bus.hresp && !bus.hreadyout;

    if (hready) begin
      data_phase = hsel_pin && htrans_pin[1];
      data_phase_read = !hwrite_pin;
    end
  end

  // AHB TRACE
  bit trace_ahb = 0;

  initial
    trace_ahb = $test$plusargs("trace_ahb");

  always @(posedge bus.hclk)
    if (trace_ahb)
      $display("%0.3f ns rst_n %b hresetn %b hsel %b haddr %03h htrans %b hwrite %b hsize %0d hwdata %08h hready %b : hreadyout %b hresp %b hrdata %08h",
               $realtime, bus.rst_n, bus.hresetn, bus.hsel, bus.haddr, bus.htrans, bus.hwrite, bus.hsize, bus.hwdata, hready, bus.hreadyout,
               bus.hresp, bus.hrdata);

  // RUN
  function automatic void finish();
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  initial begin
    mlse_top_test test;
    realtime reset_length;
    bus.rst_n = 1;
    bus.hresetn = 1;
    #0.001;
    reset_length = 64 * clk_period > 12 * hclk_period ? 64 * clk_period : 12 * hclk_period;
    test = new(bus, reset_length);
    test.ahb.start();
    fork
      test.source.run();
      test.board.run();
      test.board.drive_ready();
    join_none
    test.run(test_name);
    finish();
  end

endmodule
