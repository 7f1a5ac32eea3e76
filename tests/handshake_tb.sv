// Stream handshakes of mlse_top at its ports, in mid-traffic and around each reset.
module mlse_handshake_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_tb_pkg::*;
  import mlse_top_test_pkg::*;

  mlse_tb_if bus ();

  // PINS
  // As in mlse_top_tb: the processes drive the interface, and module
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
  string   test_name = "toggle";
  int      seed = 1;
  string   cases = "tests/cases";
  longint  watchdog_ns = 20000;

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

  // CORE RESET EDGES
  // Rising edges of clk counted from the rst_n pin by the port monitor.
  int      core_low = 0;          // edges with rst_n low, this reset
  int      core_last_low = 0;     // the same for the last reset
  int      core_high = 1000;      // edges since rst_n rose

  // STREAM DRIVER
  // in_valid modes: IN_FULL presents a beat in every cycle, IN_EVEN and
  // IN_ODD present a new beat only on even or odd cycles (cycles are
  // numbered by rising edges of clk), IN_LOW presents none. A presented
  // beat stays until it is taken, as the interface requires. IN_JUNK
  // toggles in_valid with random data and the start bit set on the edges
  // where the core reset must hold in_ready low (see the port monitor),
  // and leaves it low elsewhere.
  typedef enum int {IN_LOW, IN_FULL, IN_EVEN, IN_ODD, IN_JUNK} in_mode_t;
  typedef enum int {OUT_LOW, OUT_HIGH, OUT_EVEN, OUT_ODD, OUT_RANDOM} out_mode_t;

  in_mode_t  in_mode = IN_LOW;
  out_mode_t out_mode = OUT_HIGH;
  in_mode_t  in_mode_driven = IN_LOW;     // the mode that drove the present cycle
  out_mode_t out_mode_driven = OUT_HIGH;
  int        ready_percent = 70;

  window_t   in_queue [$];
  window_t   in_window;
  bit        in_active = 0;               // a window is being sent
  int        in_beat = 0;
  bit        presented = 0;               // in_valid carries a beat of in_window
  bit        flush_request = 0;           // drop the queue and the presented beat
  bit        supply = 0;                  // keep the queue filled
  int        supply_next = 0;
  int        windows_started = 0;         // first beats taken, as the driver sees them
  longint    cycle = 0;                   // rising edges of clk

  always @(negedge bus.clk) begin
    bit     go;
    bit     junk;
    longint next_cycle;
    next_cycle = cycle + 1;
    junk = in_mode == IN_JUNK && (!bus.rst_n ? core_low + 1 >= 4 : core_last_low >= 4 && core_high + 1 <= 3);
    if (flush_request) begin
      in_queue.delete();
      in_active = 0;
      presented = 0;
      flush_request = 0;
    end
    while (supply && in_queue.size() < 4) begin
      in_queue.push_back(make_window(0, supply_next % CASE_WINDOWS, 0));
      supply_next++;
    end
    if (!presented) begin
      case (in_mode)
        IN_FULL: go = 1;
        IN_EVEN: go = next_cycle % 2 == 0;
        IN_ODD:  go = next_cycle % 2 == 1;
        default: go = 0;
      endcase
      if (go && !in_active && in_queue.size() > 0) begin
        in_window = in_queue.pop_front();
        in_active = 1;
        in_beat = 0;
      end
      if (go && in_active) begin
        bus.in_valid = 1;
        bus.in_data = sample_word(in_window.data_set, in_window.window, in_beat);
        bus.in_tag = in_beat == 0 ? {1'b1, in_window.tag_set} : {1'b0, 4'(random_next())};
        presented = 1;
        if (test != null) begin
          test.source.beat_window = in_window;
          test.source.beat_index = in_beat;
        end
      end else begin
        bus.in_valid = junk && next_cycle % 2 == 0;
        bus.in_data = {random_next(), random_next()};
        bus.in_tag = junk ? {1'b1, 4'(random_next())} : 5'(random_next());
        if (test != null) begin
          test.source.beat_window = '0;
          test.source.beat_index = 0;
        end
      end
    end
    in_mode_driven = in_mode;

    case (out_mode)
      OUT_LOW:    bus.out_ready = 0;
      OUT_HIGH:   bus.out_ready = 1;
      OUT_EVEN:   bus.out_ready = next_cycle % 2 == 0;
      OUT_ODD:    bus.out_ready = next_cycle % 2 == 1;
      OUT_RANDOM: bus.out_ready = random_chance(ready_percent);
    endcase
    out_mode_driven = out_mode;
  end

  // PORT MONITOR
  // Samples the pins at each rising edge of clk, before the edge acts.
  //
  // The core reset passes a two-flop synchronizer, so the synchronized
  // reset is active from the second edge after rst_n falls and the
  // registers behind the ports act on it at the third: in_ready, out_valid
  // and out_last must read low from the fourth edge after the fall, and
  // the stall rule holds up to the third. They read low up to the third
  // edge after the release. CTRL returns to 0 in the reset, so in_ready
  // stays low until the bench writes CTRL.EN again, and out_valid stays
  // low until a window has been taken after the reset.
  bit      armed = 0;
  bit      core_acting = 0;       // ports must be quiet at this edge
  bit      en_closed = 0;         // CTRL.EN is 0 since a core reset
  bit      out_closed = 0;        // no window taken since a core reset
  bit      await_first = 0;       // no beat taken since a core reset
  bit      expect_in_ready = 0;   // in_ready must be high in every cycle
  string   expect_reason = "";
  bit      last_ahb_pin = 1;
  bit      ahb_released_clk = 0;  // set by the hclk monitor at the synchronized release
  bit      in_ahb_reset = 0;      // hresetn low or its synchronized reset active

  bit          last_valid = 0;
  bit          last_ready = 0;
  logic [15:0] last_data = '0;
  bit          last_last = 0;
  bit          last_in_valid = 0;
  bit          last_in_ready = 0;
  logic [63:0] last_in_data = '0;
  logic [4:0]  last_in_tag = '0;
  bit          last_presented = 0;
  int          out_chunk = 0;
  int          last_failures = 0;
  int          stall_failures = 0;

  // FIGURES
  int      stalls_with_valid = 0;
  int      held_beats_taken = 0;
  int      out_beats = 0;
  int      out_windows = 0;
  int      out_beats_even = 0;       // taken with out_ready high on even cycles only
  int      out_beats_odd = 0;
  int      in_beats_total = 0;
  int      in_beats_even = 0;        // taken with in_valid toggling on even cycles
  int      in_beats_odd = 0;
  int      in_toggle_low_cycles = 0; // in_valid low between beats of a toggling mode
  int      in_held_cycles = 0;       // in_valid high, in_ready low
  int      core_quiet_edges = 0;
  int      core_resets_acted = 0;
  int      held_beats_dropped = 0;   // a stalled beat cleared by the core reset
  int      out_beats_before_reset_acted = 0;
  int      refused_in_reset = 0;     // in_valid high while the reset holds in_ready low
  int      refused_en_closed = 0;    // in_valid high after the reset, before CTRL.EN
  int      first_beat_at_ready_rise = 0;
  int      first_beat_at_valid_rise = 0;
  int      ahb_reset_in_beats = 0;
  int      ahb_reset_out_beats = 0;
  int      ahb_reset_stalls = 0;
  int      ahb_release_in_beats = 0;  // at the first clk edge after hresetn rises
  int      ahb_release_out_beats = 0;
  int      ahb_sync_release_in_beats = 0;  // at the first clk edge after the synchronized release
  int      ahb_sync_release_out_beats = 0;
  int      ahb_release_stalls = 0;
  int      ahb_reset_count = 0;
  int      ahb_writes_offered = 0;    // CTRL = 0 address phases in the synchronized AHB reset

  always @(negedge hresetn_pin)
    ahb_reset_count++;

  always @(posedge bus.clk) begin
    bit          rst;
    bit          ahb;
    bit          in_valid;
    bit          in_ready;
    bit          valid;
    bit          ready;
    logic [15:0] data;
    bit          last;
    bit          in_take;
    bit          out_take;
    bit          stalled_before;

    rst = rst_n_pin;
    ahb = hresetn_pin;
    in_valid = in_valid_pin;
    in_ready = bus.in_ready;
    valid = bus.out_valid;
    ready = out_ready_pin;
    data = bus.out_data;
    last = bus.out_last;
    cycle++;

    if (!rst) begin
      core_low++;
      core_high = 0;
    end else begin
      if (core_low > 0) begin
        core_last_low = core_low;
        core_low = 0;
      end
      core_high++;
    end
    core_acting = rst ? core_last_low >= 4 && core_high <= 3 : core_low >= 4;
    if (core_low == 4)
      armed = 1;

    in_take = in_valid && in_ready;
    out_take = valid && ready;
    stalled_before = last_valid && !last_ready;

    if (armed) begin
      // The reset acts from this edge: what it clears is gone
      if (core_low == 4) begin
        core_resets_acted++;
        en_closed = 1;
        out_closed = 1;
        await_first = 1;
        out_chunk = 0;
        if (stalled_before)
          held_beats_dropped++;
      end

      if (last && !valid) begin
        last_failures++;
        if (last_failures <= 5)
          fail("out_last high with out_valid low");
      end

      if (core_acting) begin
        core_quiet_edges++;
        if (in_ready || valid)
          fail($sformatf("in_ready %0b out_valid %0b on edge %0d %s core reset", in_ready, valid,
                         rst ? core_high : core_low, rst ? "after the" : "of the"));
        if (in_take)
          fail("input beat taken while the core is in reset");
        if (in_valid)
          refused_in_reset++;
      end else if (!rst && core_low < 4 && out_take)
        out_beats_before_reset_acted++;

      // Once valid, a beat stays unchanged until it is taken
      if (stalled_before && !core_acting && (!valid || data != last_data || last != last_last)) begin
        stall_failures++;
        if (stall_failures <= 10)
          fail($sformatf("out_valid %0b data %04h last %0b after the stalled beat %04h last %0b", valid, data, last,
                         last_data, last_last));
      end

      if (en_closed && in_ready)
        fail("in_ready high after a core reset before CTRL.EN was written");
      if (en_closed && rst && !core_acting && in_valid)
        refused_en_closed++;
      if (out_closed && valid)
        fail("out_valid high after a core reset before any beat was taken");

      if (expect_in_ready && !in_ready)
        fail($sformatf("in_ready low %s", expect_reason));

      // The bench keeps its own beat: it never withdraws or changes one
      if (last_presented && !last_in_ready && !flush_request && rst
          && (!in_valid || bus.in_data != last_in_data || bus.in_tag != last_in_tag))
        fail("bench error: the driver changed a beat before it was taken");

      // Output framing, independent of the scoreboard
      if (valid && !ready && !core_acting)
        stalls_with_valid++;
      if (out_take) begin
        out_beats++;
        if (stalled_before)
          held_beats_taken++;
        if (last != (out_chunk == CHUNKS - 1))
          fail($sformatf("out_last %0b on chunk %0d", last, out_chunk));
        if (out_chunk == CHUNKS - 1)
          out_windows++;
        out_chunk = (out_chunk + 1) % CHUNKS;
        if (out_mode_driven == OUT_EVEN)
          out_beats_even++;
        if (out_mode_driven == OUT_ODD)
          out_beats_odd++;
      end

      // Input side
      if (in_valid && !in_ready && !core_acting)
        in_held_cycles++;
      if (in_take)
        in_beats_total++;
      if (in_take && in_mode_driven == IN_EVEN)
        in_beats_even++;
      if (in_take && in_mode_driven == IN_ODD)
        in_beats_odd++;
      if ((in_mode_driven == IN_EVEN || in_mode_driven == IN_ODD) && !in_valid && last_in_valid)
        in_toggle_low_cycles++;
      if (in_take && rst && !core_acting)
        out_closed = 0;
      // The first beat after a core reset: held until in_ready rose and
      // taken on its first cycle high, or taken on its first cycle valid
      if (await_first && rst && !core_acting && in_take) begin
        await_first = 0;
        if (last_in_valid && !last_in_ready)
          first_beat_at_ready_rise++;
        else if (!last_in_valid)
          first_beat_at_valid_rise++;
      end

      // The stream across an AHB reset
      if (in_ahb_reset) begin
        if (in_take)
          ahb_reset_in_beats++;
        if (out_take)
          ahb_reset_out_beats++;
        if (valid && !ready)
          ahb_reset_stalls++;
      end
      if (ahb && !last_ahb_pin) begin
        if (in_take)
          ahb_release_in_beats++;
        if (out_take)
          ahb_release_out_beats++;
        if (valid && !ready)
          ahb_release_stalls++;
      end
      if (ahb_released_clk) begin
        ahb_released_clk = 0;
        if (in_take)
          ahb_sync_release_in_beats++;
        if (out_take)
          ahb_sync_release_out_beats++;
      end
    end

    // The driver's beat is taken
    if (presented && in_ready) begin
      if (in_beat == 0)
        windows_started++;
      if (in_beat == BEATS - 1)
        in_active = 0;
      else
        in_beat++;
      presented = 0;
    end

    last_valid = valid;
    last_ready = ready;
    last_data = data;
    last_last = last;
    last_in_valid = in_valid;
    last_in_ready = in_ready;
    last_in_data = bus.in_data;
    last_in_tag = bus.in_tag;
    last_presented = in_valid && in_mode_driven != IN_JUNK;
    last_ahb_pin = ahb;
  end

  // AHB RESET MONITOR
  // The synchronized AHB reset is active from the second hclk edge after
  // hresetn falls to the second edge after it rises. hreadyout is high and
  // hresp low from the fourth edge after the fall to the second after the
  // release, and hrdata reads zero from the fourth edge of the reset until
  // the next read, which the bench starts on the third edge after it.
  bit ahb_armed = 0;
  int ahb_low = 0;
  int ahb_last_low = 0;
  int ahb_high = 1000;
  int ahb_quiet_edges = 0;

  always @(posedge bus.hclk) begin
    bit pin;
    pin = hresetn_pin;
    if (!pin) begin
      ahb_low++;
      ahb_high = 0;
    end else begin
      if (ahb_low > 0) begin
        ahb_last_low = ahb_low;
        ahb_low = 0;
      end
      ahb_high++;
    end
    if (ahb_low == 4)
      ahb_armed = 1;
    in_ahb_reset = !pin || (ahb_last_low >= 2 && ahb_high <= 2);
    if (pin && ahb_last_low >= 2 && ahb_high == 2)
      ahb_released_clk = 1;
    if (ahb_armed && ((!pin && ahb_low >= 4) || (pin && ahb_last_low >= 4 && ahb_high <= 2))) begin
      ahb_quiet_edges++;
      if (!bus.hreadyout || bus.hresp)
        fail($sformatf("hreadyout %0b hresp %0b on edge %0d %s AHB reset", bus.hreadyout, bus.hresp,
                       pin ? ahb_high : ahb_low, pin ? "after the" : "of the"));
    end
    if (ahb_armed && ((!pin && ahb_low >= 4) || (pin && ahb_last_low >= 4 && ahb_high <= 3)) && bus.hrdata != 0)
      fail($sformatf("hrdata %08h on edge %0d %s AHB reset, expected zero", bus.hrdata, pin ? ahb_high : ahb_low,
                     pin ? "after the" : "of the"));
  end

  // RESET CONTROL
  // Pins change a tenth of a nanosecond after a falling edge of their clock,
  // far from any rising edge, so the edge counts above are exact.
  task automatic core_reset_assert();
    @(negedge bus.clk);
    #0.1;
    bus.rst_n = 0;
    flush_request = 1;
    supply = 0;
  endtask

  task automatic core_reset_release();
    @(negedge bus.clk);
    #0.1;
    bus.rst_n = 1;
  endtask

  task automatic wait_core_edge(int edges);
    while (!(!bus.rst_n && core_low >= edges))
      @(posedge bus.clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge bus.clk);
  endtask

  // Both resets from the random start state, at their minimum length.
  task automatic bring_up();
    bus.rst_n = 1;
    bus.hresetn = 1;
    wait_cycles(random_range(4, 40));
    @(negedge bus.clk);
    #0.1;
    bus.rst_n = 0;
    bus.hresetn = 0;
    #(reset_length);
    @(negedge bus.clk);
    #0.1;
    bus.rst_n = 1;
    bus.hresetn = 1;
    test.board.armed = 1;
    test.ahb_first_cycle();
    test.wait_core_ready();
  endtask

  task automatic enable_stream();
    en_closed = 0;
    test.reg_write(ADDR_CTRL, 1);
  endtask

  // Waits until the output has sent count windows since the last core reset.
  task automatic wait_windows_out(int count, int limit = 6000);
    int waited;
    waited = 0;
    while (test.board.windows_out < count) begin
      @(posedge bus.clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d of %0d windows out after %0d cycles", test.board.windows_out, count, limit));
        return;
      end
    end
  endtask

  task automatic wait_stream_done(int limit = 6000);
    int waited;
    waited = 0;
    while (in_queue.size() > 0 || in_active || presented || test.board.pending() > 0) begin
      @(posedge bus.clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("stream not done after %0d cycles: %0d windows in flight, %0d queued", limit,
                       test.board.pending(), in_queue.size()));
        return;
      end
    end
    wait_cycles(20);
  endtask

  // The scoreboard's figures of one stretch between core resets. Every window
  // out must be compared bit for bit.
  task automatic check_epoch(string what, int least);
    $display("%s: %0d windows in, %0d out, %0d compared bit for bit", what, test.board.windows_in,
             test.board.windows_out, test.board.windows_checked);
    check(test.board.windows_out >= least && test.board.windows_checked == test.board.windows_out,
          $sformatf("%s: %0d windows out, %0d compared, at least %0d expected", what, test.board.windows_out,
                    test.board.windows_checked, least));
  endtask

  // TOGGLE RUN
  // Windows of set 0 at full rate until the first leaves, then six stretches
  // of 240 cycles in mid-traffic: in_valid toggling with out_ready high and
  // out_ready toggling with in_valid at full rate, each on even and on odd
  // cycles, then both toggling in the two pairings of phases. Each stretch
  // must move beats both ways. The input then stops and every window
  // accepted must leave, bit exact and in order.
  int stretch_in_beats = 0;
  int stretch_out_beats = 0;
  int stretch_stalls = 0;

  task automatic stretch(in_mode_t im, out_mode_t om, int cycles);
    int in_start;
    int out_start;
    int stall_start;
    string name;
    name = $sformatf("%s_%s", im == IN_FULL ? "in_full" : im == IN_EVEN ? "in_even" : "in_odd",
                     om == OUT_HIGH ? "out_high" : om == OUT_EVEN ? "out_even" : "out_odd");
    in_mode = im;
    out_mode = om;
    @(negedge bus.clk);
    @(posedge bus.clk);
    in_start = in_beats_total;
    out_start = out_beats;
    stall_start = stalls_with_valid;
    milestone($sformatf("stretch %s", name));
    wait_cycles(cycles);
    figure({name, "_beats_in"}, in_beats_total - in_start, cycles / 4);
    figure({name, "_beats_out"}, out_beats - out_start, cycles / 4);
    figure({name, "_stalls_with_valid"}, stalls_with_valid - stall_start, om == OUT_HIGH ? 0 : cycles / 8);
  endtask

  task automatic test_toggle();
    bring_up();
    test.program_set(0, 0);
    in_mode = IN_FULL;
    out_mode = OUT_HIGH;
    supply = 1;
    enable_stream();
    milestone("CTRL.EN written, in_valid at full rate, out_ready high");
    wait_windows_out(1);
    milestone("first window out");
    stretch(IN_EVEN, OUT_HIGH, 240);
    stretch(IN_FULL, OUT_EVEN, 240);
    stretch(IN_ODD, OUT_HIGH, 240);
    stretch(IN_FULL, OUT_ODD, 240);
    stretch(IN_EVEN, OUT_ODD, 240);
    stretch(IN_ODD, OUT_EVEN, 240);
    supply = 0;
    in_mode = IN_FULL;
    out_mode = OUT_HIGH;
    wait_stream_done();
    milestone("stream done");
    check_epoch("toggle", 100);
    check(test.board.windows_in == test.board.windows_out && out_windows == test.board.windows_out
          && windows_started == test.board.windows_in,
          $sformatf("%0d windows sent, %0d accepted, %0d out, %0d out by the port count", windows_started,
                    test.board.windows_in, test.board.windows_out, out_windows));
    test.check_counters();
    test.check_status_at_rest(0);
    figure("stalls_with_valid", stalls_with_valid, 1);
    figure("held_beats_taken", held_beats_taken, 1);
    figure("out_beats_ready_even", out_beats_even, 8 * CHUNKS);
    figure("out_beats_ready_odd", out_beats_odd, 8 * CHUNKS);
    figure("in_beats_valid_even", in_beats_even, 8 * BEATS);
    figure("in_beats_valid_odd", in_beats_odd, 8 * BEATS);
    figure("in_valid_low_between_toggled_beats", in_toggle_low_cycles, 1);
    figure("in_held_cycles", in_held_cycles, 0);
    figure("windows_out", out_windows, 100);
  endtask

  // RESET RUN
  // An AHB reset in mid-traffic with each pair of modes for in_valid and
  // out_ready around it. CTRL = 0 writes are offered in every address phase
  // of the synchronized reset and must not be taken. A read of WIN_IN is cut
  // off in every other case. The stream must not notice: in_ready stays
  // high, the output goes on bit exact, and CTRL still reads 1 in the first
  // access after the reset, on the third hclk edge.
  task automatic ahb_reset_case(in_mode_t im, out_mode_t om, bit cut_access);
    logic [31:0] data;
    int resp;
    in_mode = im;
    out_mode = om;
    wait_cycles(8);
    expect_in_ready = 1;
    expect_reason = $sformatf("around an AHB reset, in_valid mode %s, out_ready mode %s", im.name(), om.name());
    milestone($sformatf("AHB reset, in_valid %s, out_ready %s", im.name(), om.name()));
    fork
      begin
        repeat (random_range(1, 6))
          @(posedge bus.hclk);
        @(negedge bus.hclk);
        #0.3;
        bus.hresetn = 0;
        #(reset_length);
        @(negedge bus.hclk);
        #0.3;
        bus.hresetn = 1;
      end
      begin
        if (cut_access)
          for (int poll = 0; poll < 6; poll++) begin
            test.ahb.read(ADDR_WIN_IN, data, resp);
            if (resp == RESP_ABORTED)
              break;
          end
        do
          @(negedge bus.hclk);
        while (hresetn_pin || ahb_low < 3);
        forever begin
          bus.hsel = 1;
          bus.haddr = ADDR_CTRL;
          bus.htrans = HTRANS_NONSEQ;
          bus.hwrite = 1;
          bus.hsize = HSIZE_WORD;
          bus.hwdata = '0;
          @(posedge bus.hclk);
          ahb_writes_offered++;
          if (hresetn_pin)
            break;
          @(negedge bus.hclk);
        end
        @(negedge bus.hclk);
        test.ahb.drive_idle();
        bus.hwdata = '0;
      end
    join
    @(posedge bus.hclk);
    test.reg_expect(ADDR_CTRL, 1, '1, "first access after an AHB reset");
    wait_cycles(8);
    expect_in_ready = 0;
    in_mode = IN_FULL;
    out_mode = OUT_RANDOM;
    wait_cycles(8);
  endtask

  // A core reset in mid-traffic. The output is put in mode om and the reset
  // comes once a beat is offered (held, for OUT_LOW). From the fourth edge
  // of the reset in_valid is driven in mode im: IN_FULL offers the first beat
  // of the next window and holds it across the release, IN_JUNK toggles
  // junk beats with the start bit up to the third edge after the release,
  // IN_LOW leaves in_valid low. After the release the bench waits for
  // STATUS_H, checks the reset values and writes CTRL.EN. The next windows
  // must be compared bit for bit.
  task automatic core_reset_case(in_mode_t im, out_mode_t om, int windows_after);
    realtime fall;
    out_mode = om;
    wait_cycles(8);
    while (!bus.out_valid)
      @(posedge bus.clk);
    if (om == OUT_LOW)
      wait_cycles(2);
    core_reset_assert();
    milestone($sformatf("core reset, in_valid %s, out_ready %s", im.name(), om.name()));
    fall = $realtime;
    wait_core_edge(4);
    in_mode = im;
    if (im != IN_JUNK) begin
      for (int index = 0; index < windows_after; index++)
        in_queue.push_back(make_window(0, (supply_next + index) % CASE_WINDOWS, 0));
      supply_next += windows_after;
    end
    #(reset_length - ($realtime - fall));
    check_epoch($sformatf("before the core reset with in_valid %s and out_ready %s", im.name(), om.name()), 3);
    core_reset_release();
    wait_cycles(4);
    if (im == IN_JUNK) begin
      in_mode = IN_LOW;
      for (int index = 0; index < windows_after; index++)
        in_queue.push_back(make_window(0, (supply_next + index) % CASE_WINDOWS, 0));
      supply_next += windows_after;
    end
    wait_cycles(20);
    out_mode = OUT_RANDOM;
    test.wait_core_ready();
    test.check_reset_values();
    enable_stream();
    milestone("CTRL.EN written after the core reset");
    if (im == IN_JUNK)
      in_mode = IN_EVEN;
    else
      in_mode = IN_FULL;
  endtask

  task automatic test_reset();
    bring_up();
    test.program_set(0, 0);
    milestone("set 0 loaded");
    ready_percent = 70;
    in_mode = IN_FULL;
    out_mode = OUT_RANDOM;
    supply = 1;
    enable_stream();
    wait_windows_out(4);
    milestone("output running");

    // AHB resets, every pair of modes
    ahb_reset_case(IN_FULL, OUT_HIGH, 1);
    ahb_reset_case(IN_FULL, OUT_LOW, 0);
    ahb_reset_case(IN_FULL, OUT_EVEN, 1);
    ahb_reset_case(IN_LOW, OUT_HIGH, 0);
    ahb_reset_case(IN_LOW, OUT_LOW, 1);
    ahb_reset_case(IN_LOW, OUT_ODD, 0);
    ahb_reset_case(IN_EVEN, OUT_HIGH, 1);
    ahb_reset_case(IN_ODD, OUT_LOW, 0);
    ahb_reset_case(IN_EVEN, OUT_ODD, 1);

    // Core resets: each mode of in_valid and of out_ready once
    core_reset_case(IN_FULL, OUT_EVEN, 4);
    supply = 1;
    wait_windows_out(4);
    core_reset_case(IN_JUNK, OUT_LOW, 4);
    supply = 1;
    wait_windows_out(4);
    core_reset_case(IN_LOW, OUT_HIGH, 8);

    // The last windows, with an AHB reset while they leave
    wait_windows_out(1);
    ahb_reset_case(IN_FULL, OUT_ODD, 1);
    in_mode = IN_FULL;
    out_mode = OUT_HIGH;
    wait_stream_done();
    milestone("stream done");
    check_epoch("after the last core reset", 8);
    check(test.board.windows_in == 8 && test.board.windows_out == 8,
          $sformatf("%0d windows accepted and %0d out after the last core reset, 8 sent", test.board.windows_in,
                    test.board.windows_out));
    test.check_counters();
    test.check_status_at_rest(0);

    figure("core_resets", core_resets_acted - 1, 3);
    figure("core_reset_quiet_edges", core_quiet_edges, 3 * 60);
    figure("held_beats_dropped_by_core_reset", held_beats_dropped, 1);
    figure("out_beats_taken_before_the_reset_acted", out_beats_before_reset_acted, 0);
    figure("in_valid_refused_in_core_reset", refused_in_reset, 1);
    figure("in_valid_refused_before_ctrl_en", refused_en_closed, 1);
    figure("first_beat_at_in_ready_rise", first_beat_at_ready_rise, 1);
    figure("first_beat_at_in_valid_rise", first_beat_at_valid_rise, 1);
    figure("ahb_resets", ahb_reset_count - 1, 10);
    figure("ahb_ctrl_writes_offered_in_reset", ahb_writes_offered, 10 * 8);
    figure("ahb_quiet_edges", ahb_quiet_edges, 10 * 12);
    figure("ahb_reset_in_beats", ahb_reset_in_beats, 1);
    figure("ahb_reset_out_beats", ahb_reset_out_beats, 1);
    figure("ahb_reset_stalls_with_valid", ahb_reset_stalls, 1);
    figure("ahb_release_first_cycle_in_beats", ahb_release_in_beats, 1);
    figure("ahb_release_first_cycle_out_beats", ahb_release_out_beats, 1);
    figure("ahb_release_first_cycle_stalls", ahb_release_stalls, 1);
    figure("ahb_sync_release_first_cycle_in_beats", ahb_sync_release_in_beats, 1);
    figure("ahb_sync_release_first_cycle_out_beats", ahb_sync_release_out_beats, 1);
    figure("stalls_with_valid", stalls_with_valid, 1);
    figure("held_beats_taken", held_beats_taken, 1);
  endtask

  function automatic void milestone(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  // A counted case that never happened fails the run.
  function automatic void figure(string name, int value, int least);
    $display("FIGURE %s %0d", name, value);
    if (value < least)
      fail($sformatf("%s is %0d, at least %0d expected: the case did not happen", name, value, least));
  endfunction

  // RUN
  function automatic void finish();
    $display("FIGURE cycles %0d", cycle);
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  initial begin
    bus.rst_n = 1;
    bus.hresetn = 1;
    bus.in_valid = 0;
    bus.in_data = '0;
    bus.in_tag = '0;
    bus.out_ready = 0;
    #0.001;
    reset_length = 64 * clk_period > 12 * hclk_period ? 64 * clk_period : 12 * hclk_period;
    test = new(bus, reset_length);
    test.ahb.start();
    fork
      test.board.run();
    join_none
    case (test_name)
      "toggle": test_toggle();
      "reset":  test_reset();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
