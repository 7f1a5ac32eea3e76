// FRAME_ERR on beats that the input port took while their window's first beat waits for a reload.
module mlse_frame_err_held_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_tb_pkg::*;
  import mlse_top_test_pkg::*;

  mlse_tb_if bus ();

  // PINS
  // As in mlse_top_tb: the classes drive the interface, and module
  // processes copy it into the pins of the block.
  logic        rst_n_pin = 1;
  logic        hresetn_pin = 1;
  logic        in_valid_pin = 0;
  logic [63:0] in_data_pin = '0;
  logic [4:0]  in_tag_pin = '0;
  logic        out_ready_pin = 0;
  logic        hsel_pin = 0;
  logic [11:0] haddr_pin = '0;
  logic [1:0]  htrans_pin = '0;
  logic        hwrite_pin = 0;
  logic [2:0]  hsize_pin = 3'd2;
  logic [31:0] hwdata_pin = '0;
  logic        other_phase_pin = 0;
  logic        other_ready_pin = 1;
  logic        scan_en = 0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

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
  realtime reset_length;
  int      seed = 1;
  string   cases = "tests/cases";
  longint  watchdog_ns = 30000;

  localparam int SET_P = 0;             // table set of the windows ahead
  localparam int DATA_P = 0;
  localparam int SET_Q = 5;             // table set of the held window
  localparam int DATA_Q = 1;
  localparam int WINDOWS_P = 30;
  localparam int READ_DELAY = 50;       // cycles from beat 2 to the read
  localparam int HOLD_LEAST = 1000;     // cycles, well short of the drain

  mlse_top_test test;

  // CASE DATA
  // Read as mlse_top_tb reads it; a missing or short file fails the run.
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
    fail($sformatf("watchdog: still running after %0d ns", watchdog_ns));
    finish();
  end

  // PORT MONITOR
  // Samples the pins at each rising edge of clk. The held window is known
  // by the source's record of the presented beat.
  longint  cycle = 0;                   // rising edges of clk
  window_t held_window;
  bit      held_window_sent = 0;
  longint  beat_cycle [BEATS];          // edge at which each beat of the held window was taken
  realtime beat_time [BEATS];
  int      beats_taken = 0;
  int      held_cycles = 0;             // in_ready low from the edge after beat 2
  longint  hold_end = -1;               // first edge with in_ready high after beat 2
  int      out_beats = 0;
  int      out_last_beats = 0;

  initial
    foreach (beat_cycle[beat])
      beat_cycle[beat] = -1;

  always @(posedge bus.clk) begin
    int beat;
    cycle++;
    if (held_window_sent && in_valid_pin && bus.in_ready && test.source.beat_window == held_window) begin
      beat = test.source.beat_index;
      if (beat_cycle[beat] < 0) begin
        beat_cycle[beat] = cycle;
        beat_time[beat] = $realtime;
        beats_taken++;
      end else
        fail($sformatf("beat %0d of the held window taken twice", beat));
    end
    if (beat_cycle[2] >= 0 && cycle > beat_cycle[2] && hold_end < 0) begin
      if (bus.in_ready)
        hold_end = cycle;
      else
        held_cycles++;
    end
    if (bus.out_valid && out_ready_pin) begin
      out_beats++;
      if (bus.out_last)
        out_last_beats++;
    end
  end

  function automatic bit holding();
    return beat_cycle[2] >= 0 && hold_end < 0;
  endfunction

  // CLEAR ADDRESS PHASE
  realtime clear_address_time = -1;
  int      clear_address_phases = 0;

  always @(posedge bus.hclk)
    if (hresetn_pin && hready && hsel_pin && htrans_pin[1] && hwrite_pin && haddr_pin == ADDR_FRAME_ERR) begin
      clear_address_phases++;
      if (clear_address_time < 0)
        clear_address_time = $realtime;
    end

  // WAITS
  task automatic wait_beat_taken(int beat, int limit);
    int waited;
    waited = 0;
    while (beat_cycle[beat] < 0) begin
      @(posedge bus.clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("beat %0d of the held window not taken after %0d cycles", beat, limit));
        return;
      end
    end
  endtask

  // RUN
  logic [31:0] count_held = '1;
  logic [31:0] count_reload = '1;
  logic [31:0] count_clean = '1;
  longint      read_start = -1;
  longint      read_end = -1;
  longint      write_end = -1;

  task automatic run_case();
    stream_item_t item;
    int           resp;
    bit           read_start_held;
    bit           read_end_held;
    bit           write_end_held;

    // Bring-up, both sets in the table
    test.bring_up();
    test.reg_expect(ADDR_FRAME_ERR, 0, '1, "FRAME_ERR after bring-up");
    test.program_set(SET_P, DATA_P);
    test.program_set(SET_Q, DATA_Q);
    test.reg_write(ADDR_CTRL, 1);
    milestone("CTRL.EN written");

    // Windows of set p, then a window of set q with the start bit on beats 0 to 2
    test.source.gap_between = 0;
    test.source.gap_inside = 0;
    test.send_windows(DATA_P, SET_P, 0, WINDOWS_P);
    held_window = make_window(DATA_Q, 0, SET_Q);
    item = whole_window(held_window);
    item.start_mask = 20'h7;
    test.source.send(item);
    held_window_sent = 1;
    wait_beat_taken(2, 4000);
    if (beat_cycle[2] < 0)
      return;
    milestone("beat 2 of the held window taken");
    check(beat_cycle[1] == beat_cycle[0] + 1 && beat_cycle[2] == beat_cycle[1] + 1,
          $sformatf("beats 0 to 2 of the held window taken at cycles %0d, %0d and %0d, not consecutive",
                    beat_cycle[0], beat_cycle[1], beat_cycle[2]));
    check(test.board.frame_errors == 2,
          $sformatf("the bench counts %0d framing errors at the port, expected 2", test.board.frame_errors));

    // Read and clear while the first beat is held
    while (cycle < beat_cycle[2] + READ_DELAY)
      @(posedge bus.clk);
    read_start = cycle;
    read_start_held = holding();
    test.reg_read(ADDR_FRAME_ERR, count_held);
    read_end = cycle;
    read_end_held = holding();
    check(read_start_held && read_end_held,
          $sformatf("FRAME_ERR read from cycle %0d to %0d, in_ready rose at cycle %0d", read_start, read_end,
                    hold_end));
    test.ahb.write(ADDR_FRAME_ERR, random_next(), resp);
    write_end = cycle;
    write_end_held = holding();
    check(resp == RESP_OKAY, $sformatf("FRAME_ERR write: response %0d", resp));
    check(write_end_held,
          $sformatf("FRAME_ERR write answered at cycle %0d, in_ready rose at cycle %0d", write_end, hold_end));
    check(clear_address_phases == 1 && clear_address_time > beat_time[2],
          $sformatf("%0d FRAME_ERR write address phases, the first at %0.3f ns, beat 2 taken at %0.3f ns",
                    clear_address_phases, clear_address_time, beat_time[2]));
    milestone("FRAME_ERR read and cleared");

    // Reload, the rest of the window and the drain
    test.wait_stream_done();
    milestone("stream done");
    check(hold_end > beat_cycle[2] + 1 && held_cycles == hold_end - beat_cycle[2] - 1,
          $sformatf("in_ready after beat 2: %0d cycles low, high at cycle %0d", held_cycles, hold_end));
    check(held_cycles > HOLD_LEAST && hold_end > write_end,
          $sformatf("in_ready low for %0d cycles after beat 2, at least %0d expected", held_cycles, HOLD_LEAST));
    check(beats_taken == BEATS && beat_cycle[3] >= hold_end,
          $sformatf("%0d beats of the held window taken, beat 3 at cycle %0d, in_ready high at %0d", beats_taken,
                    beat_cycle[3], hold_end));
    test.reg_read(ADDR_FRAME_ERR, count_reload);

    // A further window of set q, without framing errors
    test.source.send_window(make_window(DATA_Q, 1, SET_Q));
    test.wait_stream_done();
    test.reg_read(ADDR_FRAME_ERR, count_clean);
    check(test.board.frame_errors == 2,
          $sformatf("the bench counts %0d framing errors at the port in the run, expected 2",
                    test.board.frame_errors));

    // Windows out, bit exact and counted
    check(test.board.windows_out == WINDOWS_P + 2 && test.board.windows_checked == WINDOWS_P + 2,
          $sformatf("%0d windows out, %0d compared bit for bit, %0d sent", test.board.windows_out,
                    test.board.windows_checked, WINDOWS_P + 2));
    check(out_last_beats == WINDOWS_P + 2 && out_beats == (WINDOWS_P + 2) * CHUNKS,
          $sformatf("%0d output beats with %0d out_last, expected %0d and %0d", out_beats, out_last_beats,
                    (WINDOWS_P + 2) * CHUNKS, WINDOWS_P + 2));
    test.reg_expect(ADDR_WIN_IN, WINDOWS_P + 2, '1, "WIN_IN at the end");
    test.reg_expect(ADDR_WIN_OUT, WINDOWS_P + 2, '1, "WIN_OUT at the end");
    test.check_status_at_rest(SET_Q);

    // The two counts
    check(count_held == 2, $sformatf("FRAME_ERR reads %0d with the first beat held, expected 2", count_held));
    check(count_reload == 0, $sformatf("FRAME_ERR reads %0d after the reload, expected 0", count_reload));
    check(count_clean == 0, $sformatf("FRAME_ERR reads %0d after a window without errors, expected 0", count_clean));
  endtask

  function automatic void milestone(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void finish();
    $display("M = %0d, clk %0.3f ns, seed %0d", mlse_pkg::M, clk_period, seed);
    $display("beats 0 to 2 taken at cycles: %0d %0d %0d", beat_cycle[0], beat_cycle[1], beat_cycle[2]);
    $display("frame_err read at cycles: %0d to %0d", read_start, read_end);
    if (clear_address_time >= 0 && beat_cycle[2] >= 0)
      $display("clear address phase after beat 2: %0.1f ns", clear_address_time - beat_time[2]);
    $display("held cycles: %0d", held_cycles);
    $display("frame_err while held: %0d", count_held);
    $display("frame_err after reload: %0d", count_reload);
    $display("frame_err after a clean window: %0d", count_clean);
    $display("windows out: %0d, out_last beats: %0d", test.board.windows_out, out_last_beats);
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  initial begin
    bus.rst_n = 1;
    bus.hresetn = 1;
    #0.001;
    reset_length = 64 * clk_period > 12 * hclk_period ? 64 * clk_period : 12 * hclk_period;
    test = new(bus, reset_length);
    test.ahb.start();
    test.board.quiet_limit = 6000;
    fork
      test.source.run();
      test.board.run();
      test.board.drive_ready();
    join_none
    run_case();
    finish();
  end

endmodule
