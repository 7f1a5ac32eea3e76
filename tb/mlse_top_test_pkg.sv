package mlse_top_test_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import mlse_tb_pkg::*;
  import mlse_ahb_master_pkg::*;
  import mlse_stream_source_pkg::*;
  import mlse_stream_scoreboard_pkg::*;

  // QUEUE BENCH PROBES
  // The queue bench binds probes into the chunk queues and the feeders, which
  // write these. The port-only bench leaves them untouched.
  int queue_probes = 0;
  int queue_peak [8];
  int queue_depth [8];
  int ring_probes = 0;
  int ring_landings = 0;
  int ring_landing_slot = -1;   // ring slot in turn when a SLOT_EN write reached the feeders

  class mlse_top_test;

    virtual mlse_tb_if     bus;
    mlse_ahb_master        ahb;
    mlse_stream_source     source;
    mlse_stream_scoreboard board;

    realtime reset_length;
    longint  stream_start_cycle = 0;

    function new(virtual mlse_tb_if bus, realtime reset_length);
      this.bus = bus;
      this.reset_length = reset_length;
      ahb = new(bus);
      source = new(bus);
      board = new(bus, source);
    endfunction

    task run(string name);
      board.quiet_limit = 6000;
      case (name)
        "workload":  test_workload();
        "half":      test_half();
        "idle":      test_idle();
        "gaps":      test_gaps();
        "setchange": test_setchange();
        "resets":    test_resets();
        "ahb":       test_ahb();
        "framing":   test_framing();
        "unmapped":  test_unmapped();
        "burst":     test_burst();
        "frameclear": test_frameclear();
        "unmapped_all": test_unmapped_all();
        "ringphase": test_ringphase();
        "bankmeet":  test_bankmeet();
        default:     fail($sformatf("unknown test %s", name));
      endcase
    endtask

    // RESET CONTROL
    task core_reset(realtime length);
      bus.rst_n = 0;
      source.flush_request = 1;
      #(length);
      bus.rst_n = 1;
    endtask

    task ahb_reset(realtime length);
      bus.hresetn = 0;
      #(length);
      bus.hresetn = 1;
    endtask

    task both_resets(realtime length);
      bus.rst_n = 0;
      bus.hresetn = 0;
      source.flush_request = 1;
      #(length);
      bus.rst_n = 1;
      bus.hresetn = 1;
    endtask

    // Waits for the AHB reset to pass its synchronizer, so that the next
    // address phase falls on the third hclk edge after the release.
    task ahb_first_cycle();
      @(posedge bus.hclk);
      @(posedge bus.hclk);
    endtask

    // AHB ACCESS
    task reg_write(logic [11:0] addr, logic [31:0] data);
      int resp;
      ahb.write(addr, data, resp);
      check(resp == RESP_OKAY, $sformatf("write 0x%03h = %08h: response %0d", addr, data, resp));
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] data);
      int resp;
      ahb.read(addr, data, resp);
      check(resp == RESP_OKAY, $sformatf("read 0x%03h: response %0d", addr, resp));
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
      logic [31:0] data;
      int resp;
      ahb.read(addr, data, resp);
      check(resp == RESP_OKAY, $sformatf("read 0x%03h %s: response %0d", addr, what, resp));
      check((data & mask) == (expected & mask),
            $sformatf("read 0x%03h %s: %08h, expected %08h under mask %08h", addr, what, data, expected, mask));
    endtask

    task expect_response(ahb_request_t request, int resp, logic [31:0] rdata = '0, logic [31:0] mask = '0);
      ahb_result_t result;
      ahb.transfer(request, result);
      check(int'(result.resp) == resp, $sformatf("%s 0x%03h size %0d: response %0d, expected %0d",
            request.write ? "write" : "read", request.addr, request.size, result.resp, resp));
      if (resp == RESP_OKAY && !request.write)
        check((result.rdata & mask) == (rdata & mask),
              $sformatf("read 0x%03h: %08h, expected %08h", request.addr, result.rdata, rdata));
    endtask

    // Polls STATUS_H, which never waits, until the core is out of reset.
    task wait_core_ready();
      logic [31:0] data;
      int resp;
      for (int poll = 0; poll < 200; poll++) begin
        ahb.read(ADDR_STATUS_H, data, resp);
        check(resp == RESP_OKAY && ahb.results[0].waits == 0,
              $sformatf("STATUS_H read: response %0d after %0d wait states", resp, ahb.results[0].waits));
        if (data == 0)
          return;
        check(data == 1, $sformatf("STATUS_H reads %08h", data));
      end
      fail("STATUS_H shows the core in reset 200 reads after the reset");
    endtask

    // Writes all 32 entries of a set back to back.
    task program_set(int table_set, int data_set, bit track = 1);
      if (track)
        board.table_content[table_set] = -1;
      ahb.pending.delete();
      for (int entry = 0; entry < ENTRIES; entry++)
        ahb.pending.push_back(ahb.request(table_address(table_set, entry), 1,
                                              {random_next() & 32'hFFF0_0000} | 32'(parameter_entry(data_set, entry))));
      ahb.execute();
      for (int entry = 0; entry < ENTRIES; entry++)
        check(ahb.results[entry].resp == RESP_OKAY,
              $sformatf("table write set %0d entry %0d: response %0d", table_set, entry, ahb.results[entry].resp));
      if (track)
        board.table_content[table_set] = data_set;
    endtask

    task check_reset_values();
      reg_expect(ADDR_CTRL, 0, '1, "CTRL after reset");
      reg_expect(ADDR_SLOT_EN, SLOT_EN_RESET, '1, "SLOT_EN after reset");
      reg_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FF0F, "STATUS after reset");
      reg_expect(ADDR_WIN_IN, 0, '1, "WIN_IN after reset");
      reg_expect(ADDR_WIN_OUT, 0, '1, "WIN_OUT after reset");
      reg_expect(ADDR_FRAME_ERR, 0, '1, "FRAME_ERR after reset");
      reg_expect(ADDR_STATUS_H, 0, '1, "STATUS_H after reset");
    endtask

    // Counters against the scoreboard, with the stream at rest.
    task check_counters();
      reg_expect(ADDR_WIN_IN, 32'(board.windows_in), '1, "WIN_IN");
      reg_expect(ADDR_WIN_OUT, 32'(board.windows_out), '1, "WIN_OUT");
      reg_expect(ADDR_FRAME_ERR, 32'(board.frame_errors), '1, "FRAME_ERR");
    endtask

    task check_status_at_rest(int table_set);
      reg_expect(ADDR_STATUS, {24'h0, 4'(table_set), 4'b0101}, '1, "STATUS at rest");
    endtask

    // STREAM CONTROL
    task wait_cycles(int count);
      repeat (count)
        @(posedge bus.clk);
    endtask

    task wait_stream_done(int limit = 20000);
      int waited;
      waited = 0;
      while (!(source.done() && board.pending() == 0)) begin
        @(posedge bus.clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("stream not done after %0d cycles: %0d windows in flight, %0d queued at the source",
                         limit, board.pending(), source.queue.size()));
          return;
        end
      end
      wait_cycles(4);
    endtask

    task send_windows(int data_set, int tag_set, int first, int count);
      for (int index = 0; index < count; index++)
        source.send_window(make_window(data_set, (first + index) % CASE_WINDOWS, tag_set));
    endtask

    // Resets at the start of a run, after a short time from the random
    // start state with the resets released.
    task bring_up();
      bus.rst_n = 1;
      bus.hresetn = 1;
      #(random_range(2, 30) * 1.0);
      both_resets(reset_length);
      board.armed = 1;
      ahb_first_cycle();
      wait_core_ready();
      stream_start_cycle = board.cycle;
    endtask

    // THROUGHPUT
    task measure_rate(int rounds, output int rate);
      longint waited;
      waited = 0;
      while (board.first_output_cycle < 0) begin
        @(posedge bus.clk);
        waited++;
        if (waited > 10000) begin
          fail("no output within 10000 cycles");
          rate = 0;
          return;
        end
      end
      board.measure_from = board.first_output_cycle + ROUND_CYCLES;
      board.measure_to = board.measure_from + rounds * ROUND_CYCLES;
      while (board.cycle < board.measure_to + 2)
        @(posedge bus.clk);
      if (board.last_output_cycle < board.measure_to)
        fail("the stream ended inside the throughput interval");
      rate = int'(longint'(board.measured_beats) * 8 * 1000 / (rounds * ROUND_CYCLES));
      $display("decided symbols %0d over cycles %0d to %0d", board.measured_beats * 8,
               board.measure_from, board.measure_to);
      $display("FIGURE decided_per_kcycle %0d", rate);
      $display("FIGURE steady_start_ns %0d", longint'(board.measure_from_time));
      $display("FIGURE steady_end_ns %0d", longint'(board.measure_to_time));
    endtask

    task print_cycles();
      $display("FIGURE cycles %0d", board.last_output_cycle > 0 ? board.last_output_cycle - stream_start_cycle
                                                                   : board.cycle - stream_start_cycle);
    endtask

    // WORKLOAD
    // Full input rate with one set, for the throughput figure and the
    // activity of the power analysis.
    task test_workload();
      int windows;
      int rounds;
      int rate;
      windows = 280;
      rounds = 2;
      void'($value$plusargs("windows=%d", windows));
      void'($value$plusargs("rounds=%d", rounds));
      bring_up();
      check_reset_values();
      program_set(0, 0);
      source.idle_noise = 0;
      send_windows(0, 0, 0, windows);
      stream_start_cycle = board.cycle;
      reg_write(ADDR_CTRL, 1);
      measure_rate(rounds, rate);
      wait_stream_done();
      print_cycles();
      check(rate >= 6400, $sformatf("%0d decided symbols per 1000 cycles at full rate, below 6400", rate));
      check(board.windows_out == windows && board.windows_checked == windows,
            $sformatf("%0d windows out, %0d checked, of %0d sent", board.windows_out, board.windows_checked, windows));
      check_counters();
      check_status_at_rest(0);
    endtask

    // HALF LOAD
    // Every other block slot, with the input trying full rate.
    task test_half();
      int windows;
      int rounds;
      int rate;
      windows = 160;
      rounds = 2;
      void'($value$plusargs("windows=%d", windows));
      void'($value$plusargs("rounds=%d", rounds));
      bring_up();
      program_set(0, 0);
      reg_write(ADDR_SLOT_EN, 32'h155);
      reg_expect(ADDR_SLOT_EN, 32'h155);
      source.idle_noise = 0;
      send_windows(0, 0, 0, windows);
      stream_start_cycle = board.cycle;
      reg_write(ADDR_CTRL, 1);
      measure_rate(rounds, rate);
      wait_stream_done();
      print_cycles();
      // Five of ten slots give at most 3200, and a slot that is free with a
      // window waiting takes it.
      check(rate <= 3200 && rate >= 3168,
            $sformatf("%0d decided symbols per 1000 cycles with five slots, expected 3200", rate));
      check(board.windows_out == windows && board.windows_checked == windows,
            $sformatf("%0d windows out, %0d checked, of %0d sent", board.windows_out, board.windows_checked, windows));
      check_counters();
      check_status_at_rest(0);
    endtask

    // IDLE
    task test_idle();
      int idle_cycles;
      realtime idle_start;
      longint start_cycle;
      idle_cycles = 2000;
      void'($value$plusargs("idle_cycles=%d", idle_cycles));
      source.idle_noise = 0;
      bring_up();
      check_reset_values();
      reg_write(ADDR_CTRL, 1);
      wait_cycles(20);
      idle_start = $realtime;
      start_cycle = board.cycle;
      repeat (idle_cycles) begin
        @(posedge bus.clk);
        if (!bus.in_ready)
          fail("in_ready low on an enabled idle block");
        if (bus.out_valid)
          fail("out_valid on an idle block");
      end
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      $display("FIGURE cycles %0d", board.cycle - start_cycle);
      reg_expect(ADDR_CTRL, 1, '1, "CTRL");
      reg_expect(ADDR_SLOT_EN, SLOT_EN_RESET, '1, "SLOT_EN");
      reg_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FF0F, "STATUS of an idle block");
      reg_expect(ADDR_WIN_IN, 0, '1, "WIN_IN");
      reg_expect(ADDR_WIN_OUT, 0, '1, "WIN_OUT");
      reg_expect(ADDR_FRAME_ERR, 0, '1, "FRAME_ERR");
      reg_expect(ADDR_STATUS_H, 0, '1, "STATUS_H");
    endtask

    // GAPS
    // Runs on set 15, whose parameters reach the arithmetic corners.
    task test_gaps();
      stream_item_t item;
      int beats;
      bring_up();
      program_set(15, 3);
      reg_write(ADDR_CTRL, 1);

      // Idle cycles between and inside windows, with back-pressure
      source.gap_between = 30;
      source.gap_inside = 8;
      source.gap_longest = 12;
      board.ready_percent = 70;
      send_windows(3, 15, 0, 20);
      item = whole_window(make_window(3, 20, 15));
      item.pause_beat = 5;
      item.pause_cycles = 300;
      source.send(item);
      send_windows(3, 15, 21, 10);
      // A pause longer than one word lasts, before the last beat
      item = whole_window(make_window(3, 31, 15));
      item.pause_beat = 18;
      item.pause_cycles = 1000;
      source.send(item);
      send_windows(3, 15, 32, 10);
      while (source.windows_sent < 26)
        @(posedge bus.clk);
      reg_expect(ADDR_STATUS, 32'hF1, '1, "STATUS with windows running");
      reg_write(ADDR_SLOT_EN, 32'h2AA);
      send_windows(3, 15, 42, 18);
      wait_stream_done();
      reg_write(ADDR_SLOT_EN, SLOT_EN_RESET);

      // No slot enabled, with the input at full rate: running windows
      // finish and the buffers fill
      source.gap_between = 0;
      source.gap_inside = 0;
      board.ready_percent = 100;
      board.largest_backlog = 0;
      send_windows(3, 15, 60, 130);
      while (board.windows_in < 20)
        @(posedge bus.clk);
      reg_write(ADDR_SLOT_EN, 0);
      wait_cycles(2400);
      beats = board.beats_out;
      wait_cycles(300);
      check(board.beats_out == beats, "output goes on 2400 cycles after SLOT_EN = 0");
      check(!bus.in_ready && !source.done(), "input still accepted with SLOT_EN = 0 and full buffers");
      check(board.pending() >= 90 && board.pending() <= 97,
            $sformatf("%0d windows held with SLOT_EN = 0", board.pending()));

      // Output held: the reorder fills and the input stops
      board.ready_hold = 1;
      reg_write(ADDR_SLOT_EN, SLOT_EN_RESET);
      wait_cycles(1900);
      check(!bus.in_ready && !source.done(), "input still accepted with the output held");
      check(board.largest_backlog >= 96 && board.largest_backlog <= 97,
            $sformatf("%0d windows in flight with the output held, the reorder holds 96", board.largest_backlog));
      board.ready_hold = 0;
      board.ready_percent = 60;
      wait_stream_done();
      check(board.windows_checked == board.windows_out,
            $sformatf("%0d of %0d windows checked", board.windows_checked, board.windows_out));
      check_counters();
      check_status_at_rest(15);
      print_cycles();
    endtask

    // CHUNK QUEUE WORST CASE
    // SLOT_EN opens on full buffers while the last window of tile 7 is being
    // written, so that tile's reads wait behind the write and its ten windows
    // start after those of the other tiles. Its chunks 14 and 15 then queue
    // behind the older chunks of the others, and its queue must take all 20.
    // Where that opening falls in the ring turn decides how densely the other
    // tiles start, so the test first finds an issue time for the SLOT_EN write
    // that lands in ring slot 4, and later issues the opening at the same
    // phase of clk, hclk and the ring.
    localparam int QUEUE_TILES = 8;
    localparam int QUEUE_ENTRIES = 20;
    localparam int OPEN_SLOT = 4;

    realtime hclk_rise = 0;

    task track_hclk();
      forever begin
        @(posedge bus.hclk);
        hclk_rise = $realtime;
      end
    endtask

    function automatic realtime hclk_phase();
      realtime phase;
      phase = $realtime - hclk_rise;
      return phase > HCLK_PERIOD_PS * 0.001 - 0.0005 ? 0.0 : phase;
    endfunction

    task wait_landing(int landings, output int slot);
      int waited;
      waited = 0;
      while (ring_landings == landings && waited < 200) begin
        @(posedge bus.clk);
        waited++;
      end
      slot = ring_landings == landings ? -1 : ring_landing_slot;
      check(slot >= 0, "SLOT_EN write not seen at the feeders within 200 cycles");
    endtask

    task test_burst();
      int      landings;
      int      slot;
      int      issue_ring;
      realtime issue_phase;
      bit      found;
      int      waited;
      int      peak;
      int      peak_tile;
      string   peaks;

      if (queue_probes != QUEUE_TILES || ring_probes != 1) begin
        fail($sformatf("%0d queue probes and %0d ring probes bound; the test needs the queue bench",
                       queue_probes, ring_probes));
        return;
      end
      fork
        track_hclk();
      join_none
      bring_up();
      program_set(0, 0);
      source.idle_noise = 0;
      reg_write(ADDR_CTRL, 1);

      // Issue time, from SLOT_EN writes on the empty block
      found = 0;
      for (int trial = 0; trial < 40 && !found; trial++) begin
        wait_cycles(1 + trial % 3);
        @(negedge bus.clk);
        issue_ring = int'(board.cycle % 10);
        issue_phase = hclk_phase();
        landings = ring_landings;
        fork
          reg_write(ADDR_SLOT_EN, trial % 2 == 0 ? 32'h1 : 32'h0);
          wait_landing(landings, slot);
        join
        found = slot == OPEN_SLOT;
      end
      if (!found) begin
        fail($sformatf("no SLOT_EN write landed in ring slot %0d in 40 trials", OPEN_SLOT));
        return;
      end
      reg_write(ADDR_SLOT_EN, 0);

      // All buffers full but the last window of tile 7
      send_windows(0, 0, 0, 95);
      while (!source.done())
        @(posedge bus.clk);
      wait_cycles(40);
      check(board.windows_in == 95 && !bus.out_valid,
            $sformatf("%0d windows in with SLOT_EN = 0, expected 95 and no output", board.windows_in));
      foreach (queue_peak[tile])
        queue_peak[tile] = 0;

      // Opening at the phase found, with that window sent as the write lands
      waited = 0;
      do begin
        @(negedge bus.clk);
        waited++;
      end while (!(board.cycle % 10 == issue_ring && hclk_phase() > issue_phase - 0.0005
                   && hclk_phase() < issue_phase + 0.0005) && waited < 2000);
      check(waited < 2000, "issue phase of the SLOT_EN write not found again within 2000 cycles");
      landings = ring_landings;
      fork
        reg_write(ADDR_SLOT_EN, SLOT_EN_RESET);
        begin
          wait_landing(landings, slot);
          send_windows(0, 0, 95, 1);
        end
      join
      check(slot == OPEN_SLOT, $sformatf("opening landed in ring slot %0d, expected %0d", slot, OPEN_SLOT));
      wait_stream_done();

      peak = 0;
      peak_tile = 0;
      peaks = "";
      foreach (queue_peak[tile]) begin
        peaks = {peaks, $sformatf(" %0d", queue_peak[tile])};
        if (queue_peak[tile] > peak) begin
          peak = queue_peak[tile];
          peak_tile = tile;
        end
      end
      $display("chunk queue peaks by tile:%s", peaks);
      $display("chunk queue peak %0d of %0d entries, tile %0d", peak, QUEUE_ENTRIES, peak_tile);
      check(peak >= QUEUE_ENTRIES, $sformatf("chunk queue peak %0d, below the worst case of %0d", peak, QUEUE_ENTRIES));
      foreach (queue_peak[tile])
        check(queue_peak[tile] <= queue_depth[tile],
              $sformatf("chunk queue %0d held %0d entries, %0d more than its depth", tile, queue_peak[tile],
                        queue_peak[tile] - queue_depth[tile]));
      check(board.windows_out == 96 && board.windows_checked == 96,
            $sformatf("%0d windows out, %0d checked, of 96 sent", board.windows_out, board.windows_checked));
      check_counters();
      check_status_at_rest(0);
      print_cycles();
    endtask

    // FRAMING
    task test_framing();
      stream_item_t item;
      int errors;
      bring_up();
      program_set(0, 0);
      reg_write(ADDR_CTRL, 1);
      source.gap_between = 10;
      board.ready_percent = 90;
      send_windows(0, 0, 0, 6);

      // A lone beat without its start bit
      item = whole_window(make_window(0, 6, 0));
      item.first_beat = 3;
      item.last_beat = 3;
      item.start_mask = 0;
      source.send(item);
      send_windows(0, 0, 7, 2);

      // A whole window without its start bit
      item = whole_window(make_window(0, 9, 0));
      item.start_mask = 0;
      source.send(item);
      send_windows(0, 0, 10, 2);

      // A start bit on beat 7 is data
      item = whole_window(make_window(0, 12, 0));
      item.start_mask = 20'h81;
      source.send(item);

      // A window cut after ten beats: the next start bit is data, and the
      // rest of that window is dropped
      item = whole_window(make_window(0, 13, 0));
      item.last_beat = 9;
      source.send(item);
      send_windows(0, 0, 14, 1);
      send_windows(0, 0, 15, 4);
      wait_stream_done();
      errors = 1 + 20 + 1 + 1 + 10;
      check(board.frame_errors == errors, $sformatf("bench counts %0d framing errors, expected %0d",
            board.frame_errors, errors));
      check(board.windows_out == 16 && board.windows_checked == 15,
            $sformatf("%0d windows out, %0d checked, expected 16 and 15", board.windows_out, board.windows_checked));
      check_counters();

      // Enable cleared in the middle of a window, during a pause after
      // its beat 8
      source.gap_between = 0;
      send_windows(0, 0, 19, 2);
      item = whole_window(make_window(0, 21, 0));
      item.pause_beat = 8;
      item.pause_cycles = 120;
      source.send(item);
      send_windows(0, 0, 22, 3);
      while (!(source.active && source.current.window.window == 21 && source.beat == 9))
        @(posedge bus.clk);
      reg_write(ADDR_CTRL, 0);
      wait_cycles(3);
      repeat (300) begin
        @(posedge bus.clk);
        if (bus.in_ready)
          fail("in_ready high with CTRL.EN = 0");
      end
      check(source.current.window.window == 21 && source.beat == 9 && source.presented,
            "the window paused by CTRL.EN went on");
      reg_write(ADDR_CTRL, 1);
      wait_stream_done();
      check(board.windows_out == 22 && board.windows_checked == 21,
            $sformatf("%0d windows out, %0d checked, expected 22 and 21", board.windows_out, board.windows_checked));
      check_counters();
      check_status_at_rest(0);
      print_cycles();
    endtask

    // FRAMING-ERROR CLEAR
    // Errors run for CLEAR_MARGIN cycles or more on each side of a clear's
    // data phase, which covers any count latency up to that many cycles.
    localparam int CLEAR_MARGIN = 8;

    int clears_with_error_in_cycle = 0;

    // A window without its start bit is dropped beat by beat, one error a beat.
    task send_dropped_beats(int window, int beats);
      stream_item_t item;
      while (beats > 0) begin
        item = whole_window(make_window(0, window % CASE_WINDOWS, 0));
        item.start_mask = 0;
        item.last_beat = 5'((beats > BEATS ? BEATS : beats) - 1);
        source.send(item);
        beats -= BEATS;
        window++;
      end
    endtask

    // A window with the start bit on every beat: beats 1 to 19 are data and errors.
    task send_marked_window(int window);
      stream_item_t item;
      item = whole_window(make_window(0, window % CASE_WINDOWS, 0));
      item.start_mask = 20'hFFFFF;
      source.send(item);
    endtask

    // Reads FRAME_ERR with no error in flight and settles the bench's range.
    task expect_frame_errors(string what);
      logic [31:0] data;
      reg_read(ADDR_FRAME_ERR, data);
      check(data >= 32'(board.frame_errors_least) && data <= 32'(board.frame_errors),
            $sformatf("%s: FRAME_ERR %0d, expected %0d to %0d", what, data, board.frame_errors_least,
                      board.frame_errors));
      note($sformatf("%s: FRAME_ERR %0d, bench range %0d to %0d", what, data, board.frame_errors_least,
                     board.frame_errors));
      board.frame_errors = int'(data);
      board.frame_errors_least = int'(data);
    endtask

    // A clear in the middle of a run of errors, one every cycle. It counts
    // when the run started CLEAR_MARGIN cycles before the address phase and
    // went on CLEAR_MARGIN cycles past the response.
    task clear_in_error_run(logic [31:0] data, int lead);
      while (board.error_run_start < 0 || board.cycle - board.error_run_start < lead)
        @(posedge bus.clk);
      reg_write(ADDR_FRAME_ERR, data);
      wait_cycles(CLEAR_MARGIN);
      if (board.error_run_start >= 0 && board.error_run_start <= board.clear_start_cycle - CLEAR_MARGIN
          && board.cycle >= board.clear_end_cycle + CLEAR_MARGIN)
        clears_with_error_in_cycle++;
    endtask

    // An access in the middle of a run of errors that must leave the count.
    // It opens no clear, so the bench counts exactly and a read at rest
    // settles it.
    task access_in_error_run(ahb_request_t request, int resp, inout int window, output ahb_result_t result);
      int least;
      string what;
      what = $sformatf("%s at 0x%03h size %0d in a run of errors", request.write ? "write" : "read", request.addr,
                       request.size);
      send_dropped_beats(window, 80);
      window += 4;
      while (board.error_run_start < 0 || board.cycle - board.error_run_start < CLEAR_MARGIN)
        @(posedge bus.clk);
      least = board.frame_errors;
      ahb.transfer(request, result);
      check(int'(result.resp) == resp, $sformatf("%s: response %0d, expected %0d", what, result.resp, resp));
      if (resp == RESP_ERROR)
        check(result.waits == 1, $sformatf("%s: ERROR after %0d wait states, expected 1", what, result.waits));
      if (resp == RESP_OKAY && !request.write && request.addr == ADDR_FRAME_ERR)
        check(result.rdata >= 32'(least) && result.rdata <= 32'(board.frame_errors),
              $sformatf("%s: FRAME_ERR %0d, expected %0d to %0d", what, result.rdata, least, board.frame_errors));
      wait_stream_done();
      check(board.frame_errors_least == board.frame_errors,
            $sformatf("%s: bench range %0d to %0d, a clear was taken", what, board.frame_errors_least,
                      board.frame_errors));
      check_counters();
    endtask

    task test_frameclear();
      ahb_request_t request;
      ahb_result_t result;
      logic [31:0] values [$];
      logic [31:0] data;
      int resp;
      int window;
      int clears;
      int base;
      bit flag_seen;
      ahb_request_t others [5];
      logic [31:0] clear_values [3];
      logic [31:0] entry;
      bring_up();
      others[0] = ahb.request(ADDR_FRAME_ERR, 1, random_next(), 3'd0);
      others[1] = ahb.request(ADDR_FRAME_ERR, 1, random_next(), 3'd1);
      for (int offset = 1; offset < 4; offset++)
        others[offset + 1] = ahb.request(ADDR_FRAME_ERR + 12'(offset), 1, random_next());
      clear_values = '{32'h0, 32'hFFFF_FFFF, random_next()};
      check_reset_values();
      fork
        board.watch_clears();
      join_none
      program_set(0, 0);
      reg_write(ADDR_CTRL, 1);
      board.ready_percent = 90;

      // Count before any clear, read twice
      send_windows(0, 0, 0, 2);
      send_dropped_beats(2, 20);
      send_windows(0, 0, 3, 1);
      wait_stream_done();
      check(board.frame_errors == 20, $sformatf("bench counts %0d framing errors, expected 20", board.frame_errors));
      check_counters();
      reg_expect(ADDR_FRAME_ERR, 20, '1, "FRAME_ERR read again");

      // Writes to the other read-only registers leave every count
      reg_write(ADDR_STATUS, '1);
      reg_write(ADDR_WIN_IN, 32'h0);
      reg_write(ADDR_WIN_OUT, ADDR_FRAME_ERR);
      reg_write(ADDR_STATUS_H, '1);
      check_counters();

      // Clears at rest, with different data
      values = '{32'h0, 32'hFFFF_FFFF, 32'h1, 32'(ADDR_FRAME_ERR), 32'h000F_FFFF, 32'hFFF0_0000, 32'h8000_0000,
                 random_next()};
      window = 4;
      foreach (values[index]) begin
        send_dropped_beats(window, 1 + 5 * index);
        window += 2;
        wait_stream_done();
        check_counters();
        reg_write(ADDR_FRAME_ERR, values[index]);
        check(board.frame_errors == 0 && board.frame_errors_least == 0,
              $sformatf("bench range %0d to %0d after a clear at rest", board.frame_errors_least, board.frame_errors));
        reg_expect(ADDR_FRAME_ERR, 0, '1, $sformatf("FRAME_ERR after a clear with data %08h", values[index]));
        reg_expect(ADDR_FRAME_ERR, 0, '1, "FRAME_ERR read again after a clear");
        check_counters();
      end

      // Back-to-back clears at rest, with reads between them
      send_dropped_beats(window, 7);
      window++;
      send_windows(0, 0, 20, 1);
      wait_stream_done();
      check_counters();
      ahb.pending.delete();
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, 32'hA5A5_A5A5));
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, 32'h0));
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, 32'h5A5A_5A5A));
      ahb.pending.push_back(ahb.request(ADDR_WIN_IN, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, '1));
      ahb.pending.push_back(ahb.request(ADDR_WIN_OUT, 0, '0));
      ahb.execute();
      check_results('{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY},
                    '{0, 0, 0, 0, 32'(board.windows_in), 0, 0, 32'(board.windows_out)}, "back-to-back clears");
      check_counters();

      // Clears in runs of errors, one every cycle, at swept phases
      for (int trial = 0; trial < 16; trial++) begin
        wait_cycles(random_range(1, 40));
        send_dropped_beats(window, 120);
        window += 6;
        clear_in_error_run(trial % 2 == 0 ? random_next() : 32'(trial), 2 * CLEAR_MARGIN + random_below(20));
        wait_stream_done();
        expect_frame_errors($sformatf("clear %0d in a run of errors", trial));
        check_counters();
      end

      // Back-to-back clears in a run of errors
      for (int trial = 0; trial < 4; trial++) begin
        send_dropped_beats(window, 160);
        window += 8;
        while (board.error_run_start < 0 || board.cycle - board.error_run_start < 2 * CLEAR_MARGIN + trial)
          @(posedge bus.clk);
        ahb.pending.delete();
        ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, 32'(trial)));
        ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, ~32'(trial)));
        ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 0, '0));
        ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, random_next()));
        ahb.execute();
        wait_cycles(CLEAR_MARGIN);
        foreach (ahb.results[index])
          check(ahb.results[index].resp == RESP_OKAY,
                $sformatf("back-to-back clear %0d in a run of errors, transfer %0d: response %0d", trial, index,
                          ahb.results[index].resp));
        if (board.error_run_start >= 0 && board.error_run_start <= board.clear_start_cycle - CLEAR_MARGIN
            && board.cycle >= board.clear_end_cycle + CLEAR_MARGIN)
          clears_with_error_in_cycle++;
        wait_stream_done();
        expect_frame_errors($sformatf("back-to-back clears %0d in a run of errors", trial));
      end

      // Clears while windows with a start bit on every beat run, bit exact
      board.ready_percent = 100;
      base = board.windows_in;
      for (int index = 0; index < 8; index++)
        send_marked_window(30 + index);
      send_windows(0, 0, 38, 4);
      base = board.windows_in;
      while (board.windows_in < base + 3)
        @(posedge bus.clk);
      reg_write(ADDR_FRAME_ERR, 32'h0000_0014);
      while (board.windows_in < base + 6)
        @(posedge bus.clk);
      reg_write(ADDR_FRAME_ERR, 32'hFFFF_FFEB);
      wait_stream_done();
      expect_frame_errors("clears among windows with start bits on every beat");
      check(board.windows_checked == board.windows_out,
            $sformatf("%0d of %0d windows checked", board.windows_checked, board.windows_out));
      check_counters();

      // A clear with clean windows running leaves the window counts
      board.ready_percent = 80;
      base = board.windows_in;
      send_windows(0, 0, 42, 10);
      while (board.windows_in < base + 6 || board.windows_out < base + 2)
        @(posedge bus.clk);
      reg_write(ADDR_FRAME_ERR, 32'h1234_5678);
      wait_stream_done();
      expect_frame_errors("clear with clean windows running");
      check(board.frame_errors == 0, $sformatf("FRAME_ERR %0d after a clear with no error", board.frame_errors));
      check(board.windows_checked == board.windows_out,
            $sformatf("%0d of %0d windows checked", board.windows_checked, board.windows_out));
      check_counters();

      // Other sizes and misaligned writes get ERROR in two cycles and no clear
      foreach (others[index])
        access_in_error_run(others[index], RESP_ERROR, window, result);

      // Neighbours of FRAME_ERR that answer OKAY without a clear
      entry = {random_next() & 32'hFFF0_0000} | 32'(parameter_entry(0, 5));
      access_in_error_run(ahb.request(table_address(0, 5), 1, entry), RESP_OKAY, window, result);
      reg_expect(table_address(0, 5), {12'h0, parameter_entry(0, 5)}, '1, "table entry at 0x814 after its write");
      access_in_error_run(ahb.request(ADDR_STATUS_H, 1, '1), RESP_OKAY, window, result);
      check(result.waits == 0, $sformatf("STATUS_H write with %0d wait states", result.waits));
      access_in_error_run(ahb.request(ADDR_FRAME_ERR, 0, '0), RESP_OKAY, window, result);

      // Clears with data 0, all ones and random, in runs of errors
      foreach (clear_values[index]) begin
        send_dropped_beats(window, 100);
        window += 5;
        clear_in_error_run(clear_values[index], 2 * CLEAR_MARGIN + random_below(20));
        wait_stream_done();
        expect_frame_errors($sformatf("clear with data %08h in a run of errors", clear_values[index]));
        check_counters();
      end

      // The same at rest in one pipelined list
      send_dropped_beats(window, 11);
      window++;
      wait_stream_done();
      check_counters();
      base = board.frame_errors;
      ahb.pending.delete();
      foreach (others[index])
        ahb.pending.push_back(others[index]);
      ahb.pending.push_back(ahb.request(table_address(0, 5), 1, entry));
      ahb.pending.push_back(ahb.request(ADDR_STATUS_H, 1, '1));
      ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 0, '0));
      foreach (clear_values[index]) begin
        ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 1, clear_values[index]));
        ahb.pending.push_back(ahb.request(ADDR_FRAME_ERR, 0, '0));
      end
      ahb.execute();
      check_results('{RESP_ERROR, RESP_ERROR, RESP_ERROR, RESP_ERROR, RESP_ERROR, RESP_OKAY, RESP_OKAY, RESP_OKAY,
                      RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY},
                    '{0, 0, 0, 0, 0, 0, 0, 32'(base), 0, 0, 0, 0, 0, 0}, "FRAME_ERR neighbours and clears at rest");
      foreach (others[index])
        check(ahb.results[index].waits == 1, $sformatf("pipelined %s at 0x%03h size %0d: %0d wait states",
              others[index].write ? "write" : "read", others[index].addr, others[index].size,
              ahb.results[index].waits));
      check_counters();

      // In core reset: ERROR in two cycles, and afterwards only the reset's effect
      send_dropped_beats(window, 9);
      window++;
      wait_stream_done();
      check_counters();
      clears = board.clears_done;
      fork
        core_reset(reset_length * 2);
        begin
          flag_seen = 0;
          for (int poll = 0; poll < 20 && !flag_seen; poll++) begin
            ahb.read(ADDR_STATUS_H, data, resp);
            flag_seen = resp == RESP_OKAY && data == 1;
          end
          check(flag_seen, "STATUS_H did not show the core reset");
          foreach (values[index]) begin
            if (index >= 3)
              break;
            request = ahb.request(ADDR_FRAME_ERR, 1, values[index]);
            ahb.transfer(request, result);
            check(result.resp == RESP_ERROR && result.waits == 1,
                  $sformatf("FRAME_ERR write in core reset: response %0d after %0d wait states, expected ERROR in two cycles",
                            result.resp, result.waits));
          end
          expect_response(ahb.request(ADDR_FRAME_ERR, 0, '0), RESP_ERROR);
          ahb.read(ADDR_STATUS_H, data, resp);
          check(resp == RESP_OKAY && data == 1,
                $sformatf("STATUS_H %08h response %0d after the accesses, the core reset ended too early", data, resp));
        end
      join
      check(board.clears_done == clears, "a FRAME_ERR write in core reset answered OKAY");
      wait_core_ready();
      check_reset_values();
      for (int entry = 0; entry < ENTRIES; entry += 7)
        reg_expect(table_address(0, entry), {12'h0, parameter_entry(0, entry)}, '1, "table after the core reset");
      reg_write(ADDR_CTRL, 1);
      send_dropped_beats(window, 13);
      window++;
      send_windows(0, 0, 60, 2);
      wait_stream_done();
      check(board.frame_errors == 13 && board.frame_errors_least == 13,
            $sformatf("bench range %0d to %0d after the core reset, expected 13", board.frame_errors_least,
                      board.frame_errors));
      check_counters();
      check_status_at_rest(0);

      $display("FIGURE clears %0d", board.clears_done);
      $display("FIGURE clears_with_error_in_cycle %0d", clears_with_error_in_cycle);
      check(clears_with_error_in_cycle > 0, "no clear had a framing error in its cycle for certain");
      print_cycles();
    endtask

    // CHUNKS MEETING ON A REORDER BANK
    // Full buffers are opened into a random part of the slots and later into
    // all of them, so that the tiles start out of step and their chunk
    // queues back up behind one another on the same banks.
    localparam int MEET_ROUNDS = 6;

    task test_bankmeet();
      int first;
      int count;
      logic [31:0] slots;
      bring_up();
      program_set(0, 0);
      reg_write(ADDR_CTRL, 1);
      first = 0;
      for (int round = 0; round < MEET_ROUNDS; round++) begin
        reg_write(ADDR_SLOT_EN, 0);
        count = random_range(70, 95);
        send_windows(0, 0, first, count);
        first += count;
        while (!source.done())
          @(posedge bus.clk);
        wait_cycles(random_range(20, 60));

        slots = (random_next() | random_next()) & 32'h3FF;
        reg_write(ADDR_SLOT_EN, slots);
        wait_cycles(random_range(0, 300));
        reg_write(ADDR_SLOT_EN, SLOT_EN_RESET);
        wait_stream_done();
        note($sformatf("round %0d: %0d windows opened into slots %03h, %0d out, %0d checked", round, count, slots,
                       board.windows_out, board.windows_checked));
        if (board.windows_out != first || board.windows_checked != first) begin
          fail($sformatf("round %0d: %0d windows out, %0d checked, of %0d sent", round, board.windows_out,
                         board.windows_checked, first));
          return;
        end
      end
      check_counters();
      check_status_at_rest(0);
      print_cycles();
    endtask

    // RING PHASE OF THE OUTPUT
    // With one block slot enabled every window starts in the same ring
    // position, and on an idle block its first output beat then comes at
    // the same phase of the ten-cycle ring turn, whichever tile took it.
    // A tile whose ring or output register runs on another edge moves its
    // windows off that phase.
    task test_ringphase();
      realtime reference;
      realtime period;
      int phase;
      int first_phase;
      int tile;
      int phases [8];
      int windows;
      string list;
      bring_up();
      program_set(0, 0);
      source.idle_noise = 0;
      board.ready_percent = 100;
      reg_write(ADDR_SLOT_EN, 32'h1);
      reg_write(ADDR_CTRL, 1);
      send_windows(0, 0, 0, 1);
      wait_stream_done();
      @(posedge bus.clk);
      reference = $realtime;
      @(posedge bus.clk);
      period = $realtime - reference;

      first_phase = -1;
      windows = 24;
      foreach (phases[index])
        phases[index] = -1;
      for (int index = 1; index <= windows; index++) begin
        wait_cycles(random_range(1, 40));
        tile = board.windows_in % 8;
        send_windows(0, 0, index, 1);
        do
          @(posedge bus.clk);
        while (!bus.out_valid);
        phase = int'(($realtime - reference) / period + 0.5) % 10;
        if (first_phase < 0)
          first_phase = phase;
        check(phase == first_phase, $sformatf("window %0d on tile %0d: first output beat at ring phase %0d, expected %0d",
                                              index, tile, phase, first_phase));
        phases[tile] = phase;
        wait_stream_done();
      end
      list = "";
      foreach (phases[index])
        list = {list, $sformatf(" %0d", phases[index])};
      $display("output ring phase by tile:%s", list);
      check(board.windows_out == windows + 1 && board.windows_checked == windows + 1,
            $sformatf("%0d windows out, %0d checked, of %0d sent", board.windows_out, board.windows_checked, windows + 1));
      check_counters();
      reg_write(ADDR_SLOT_EN, SLOT_EN_RESET);
      print_cycles();
    endtask

    // SET CHANGES
    bit reader_run = 0;
    int loading_seen = 0;

    // Table reads against the programmed values while reloads go on.
    task table_reader(int table_set, int data_set);
      logic [31:0] data;
      int entry;
      while (reader_run) begin
        entry = random_below(ENTRIES);
        reg_expect(table_address(table_set, entry), 32'(parameter_entry(data_set, entry)), '1, "table during reloads");
        reg_read(ADDR_STATUS, data);
        if (data[STATUS_LOADING])
          loading_seen++;
        check(!(data[STATUS_LOADING] && data[STATUS_LOADED]), $sformatf("STATUS %08h: loading and loaded", data));
      end
    endtask

    task test_setchange();
      longint base;
      int checked;
      bring_up();
      check_reset_values();
      program_set(0, 0);
      program_set(13, 1);
      program_set(6, 2);
      program_set(1, 1);
      reg_write(ADDR_CTRL, 1);

      // Bring-up on set 0, which the tiles must load although the set
      // register starts at 0
      send_windows(0, 0, 0, 2);
      wait_stream_done();
      check_status_at_rest(0);

      // A lone window, then a window of another set on the next beat, twice
      send_windows(0, 0, 2, 1);
      send_windows(1, 13, 0, 1);
      send_windows(2, 6, 0, 1);
      wait_stream_done();
      check_status_at_rest(6);

      // Set changes at full rate, with table reads during the reloads
      send_windows(2, 6, 1, 10);
      send_windows(0, 0, 3, 10);
      send_windows(1, 13, 1, 10);
      reader_run = 1;
      fork
        table_reader(6, 2);
        begin
          wait_stream_done();
          reader_run = 0;
        end
      join
      check_status_at_rest(13);
      $display("STATUS showed LOADING in %0d reads", loading_seen);

      // A write into another set while windows run leaves the tiles alone
      send_windows(1, 13, 11, 12);
      while (board.windows_in < 40)
        @(posedge bus.clk);
      reg_write(table_address(2, 5), 32'h12345);
      reg_expect(ADDR_STATUS, 32'hD1, 32'hF1, "STATUS after a write into another set");
      wait_stream_done();

      // Rewrite of the loaded set with windows in flight: those finish on
      // the old values, later windows run on the new ones
      send_windows(1, 1, 20, 14);
      while (!source.done())
        @(posedge bus.clk);
      check(board.pending() > 8, "rewrite test: too few windows in flight");
      program_set(1, 2);
      reg_expect(ADDR_STATUS, 32'h10, 32'hF1, "STATUS after a write into the loaded set");
      send_windows(2, 1, 30, 14);
      wait_stream_done();
      check(board.windows_checked == board.windows_out,
            $sformatf("%0d of %0d windows checked", board.windows_checked, board.windows_out));
      check_status_at_rest(1);

      // Rewrite of the loaded set while windows keep coming. Windows taken
      // during the writes have no known result and are only counted.
      checked = board.windows_checked;
      send_windows(2, 1, 50, 24);
      base = board.windows_in;
      while (board.windows_in < base + 6)
        @(posedge bus.clk);
      program_set(1, 1);
      send_windows(1, 1, 40, 10);
      wait_stream_done();
      check(board.windows_checked >= checked + 16,
            $sformatf("%0d windows checked after the second rewrite", board.windows_checked - checked));
      check_counters();
      check_status_at_rest(1);
      print_cycles();
    endtask

    // CONTROL PORT
    function logic [19:0] table_pattern(int set, int entry);
      logic [31:0] value;
      value = 32'(set * 32 + entry) * 32'h9E3779B1;
      return value[31:12] ^ {set[3:0], entry[4:0], 11'h5A5};
    endfunction

    task test_ahb();
      ahb_request_t request;
      logic [31:0] value;
      int resp;
      logic [11:0] unmapped [$];
      bring_up();
      check_reset_values();

      // Read-write registers
      reg_write(ADDR_CTRL, 1);
      reg_expect(ADDR_CTRL, 1);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
      reg_expect(ADDR_CTRL, 0);
      reg_write(ADDR_SLOT_EN, 32'h155);
      reg_expect(ADDR_SLOT_EN, 32'h155);
      reg_write(ADDR_SLOT_EN, 32'hFFFF_FEAA);
      reg_expect(ADDR_SLOT_EN, 32'h2AA);
      reg_write(ADDR_SLOT_EN, 0);
      reg_expect(ADDR_SLOT_EN, 0);
      reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_expect(ADDR_CTRL, 1);
      reg_write(ADDR_SLOT_EN, 32'h2AA);

      // Read-only registers ignore writes
      reg_write(ADDR_STATUS, '1);
      reg_write(ADDR_WIN_IN, '1);
      reg_write(ADDR_WIN_OUT, '1);
      reg_write(ADDR_FRAME_ERR, '1);
      reg_write(ADDR_STATUS_H, '1);
      reg_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FF0F, "STATUS after a write");
      reg_expect(ADDR_WIN_IN, 0, '1, "WIN_IN after a write");
      reg_expect(ADDR_WIN_OUT, 0, '1, "WIN_OUT after a write");
      reg_expect(ADDR_FRAME_ERR, 0, '1, "FRAME_ERR after a write");
      reg_expect(ADDR_STATUS_H, 0, '1, "STATUS_H after a write");

      // Unmapped addresses get ERROR and ignore writes
      unmapped = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h044, 12'h080, 12'h100, 12'h200, 12'h400, 12'h7FC};
      foreach (unmapped[index]) begin
        expect_response(ahb.request(unmapped[index], 0, '0), RESP_ERROR);
        expect_response(ahb.request(unmapped[index], 1, '1), RESP_ERROR);
        expect_response(ahb.request(unmapped[index], 0, '0), RESP_ERROR);
      end
      reg_expect(ADDR_CTRL, 1, '1, "CTRL after unmapped writes");
      reg_expect(ADDR_SLOT_EN, 32'h2AA, '1, "SLOT_EN after unmapped writes");

      // Table: every entry of every set, 20 bits
      for (int set = 0; set < 16; set++) begin
        ahb.pending.delete();
        for (int entry = 0; entry < ENTRIES; entry++)
          ahb.pending.push_back(ahb.request(table_address(set, entry), 1,
                                                {12'(random_next()), table_pattern(set, entry)}));
        ahb.execute();
        foreach (ahb.results[index])
          check(ahb.results[index].resp == RESP_OKAY, $sformatf("table write set %0d: response %0d", set,
                ahb.results[index].resp));
      end
      for (int set = 0; set < 16; set++) begin
        ahb.pending.delete();
        for (int entry = 0; entry < ENTRIES; entry++)
          ahb.pending.push_back(ahb.request(table_address(set, entry), 0, '0));
        ahb.execute();
        foreach (ahb.results[index])
          check(ahb.results[index].resp == RESP_OKAY && ahb.results[index].rdata == {12'h0, table_pattern(set, index)},
                $sformatf("table set %0d entry %0d: %08h response %0d, expected %05h", set, index,
                          ahb.results[index].rdata, ahb.results[index].resp, table_pattern(set, index)));
      end
      expect_response(ahb.request(12'h7FC, 0, '0), RESP_ERROR);

      // Sizes other than a word and unaligned addresses
      for (int size = 0; size < 8; size++) begin
        if (size == 2)
          continue;
        expect_response(ahb.request(ADDR_SLOT_EN, 1, 32'h3FF, 3'(size)), RESP_ERROR);
        expect_response(ahb.request(ADDR_SLOT_EN, 0, '0, 3'(size)), RESP_ERROR);
        expect_response(ahb.request(table_address(4, 4), 1, 32'h0, 3'(size)), RESP_ERROR);
        expect_response(ahb.request(ADDR_STATUS_H, 0, '0, 3'(size)), RESP_ERROR);
        expect_response(ahb.request(12'h100, 0, '0, 3'(size)), RESP_ERROR);
      end
      for (int offset = 1; offset < 4; offset++) begin
        expect_response(ahb.request(ADDR_CTRL + 12'(offset), 1, 32'h0), RESP_ERROR);
        expect_response(ahb.request(ADDR_SLOT_EN + 12'(offset), 1, 32'h3FF), RESP_ERROR);
        expect_response(ahb.request(ADDR_SLOT_EN + 12'(offset), 0, '0), RESP_ERROR);
        expect_response(ahb.request(table_address(4, 4) + 12'(offset), 1, 32'h0), RESP_ERROR);
        expect_response(ahb.request(ADDR_STATUS_H + 12'(offset), 0, '0), RESP_ERROR);
        expect_response(ahb.request(12'h100 + 12'(offset), 0, '0), RESP_ERROR, '0, '0);
        expect_response(ahb.request(ADDR_SLOT_EN + 12'(offset), 1, 32'h3FF, 3'd0), RESP_ERROR);
      end
      reg_expect(ADDR_CTRL, 1, '1, "CTRL after refused writes");
      reg_expect(ADDR_SLOT_EN, 32'h2AA, '1, "SLOT_EN after refused writes");
      reg_expect(table_address(4, 4), {12'h0, table_pattern(4, 4)}, '1, "table after refused writes");

      // STATUS_H has no wait state
      ahb.read(ADDR_STATUS_H, value, resp);
      check(ahb.results[0].waits == 0, $sformatf("STATUS_H read with %0d wait states", ahb.results[0].waits));

      // Back-to-back transfers, an ERROR among them
      ahb.pending.delete();
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 1, 32'h0F0));
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_STATUS_H, 0, '0));
      ahb.pending.push_back(ahb.request(table_address(3, 5), 1, 32'hABCDE));
      ahb.pending.push_back(ahb.request(table_address(3, 5), 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_CTRL, 1, 32'h0, 3'd1));
      ahb.pending.push_back(ahb.request(ADDR_CTRL, 0, '0));
      ahb.pending.push_back(ahb.request(12'h100, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_CTRL, 1, 32'h0));
      ahb.pending.push_back(ahb.request(ADDR_CTRL, 0, '0));
      ahb.pending.push_back(ahb.request(table_address(3, 6), 0, '0));
      ahb.pending.push_back(ahb.request(table_address(3, 4), 0, '0));
      ahb.execute();
      check_results('{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_ERROR,
                      RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY},
                    '{0, 32'h0F0, 0, 0, 32'hABCDE, 0, 1, 0, 0, 0, {12'h0, table_pattern(3, 6)},
                      {12'h0, table_pattern(3, 4)}},
                    "back-to-back");

      // Wait states of another slave: an address phase of this slave while
      // hready is low must wait for it
      ahb.pending.delete();
      request = ahb.request(12'h000, 1, 32'hFFFF_FFFF);
      request.other = 1;
      request.other_waits = 3;
      ahb.pending.push_back(request);
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 1, 32'h1C3));
      request.write = 0;
      request.other_waits = 2;
      ahb.pending.push_back(request);
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
      request.write = 1;
      request.other_waits = 4;
      request.wdata = 32'h0;
      ahb.pending.push_back(request);
      ahb.pending.push_back(ahb.request(table_address(7, 7), 1, 32'h5A5A5));
      request.other_waits = 1;
      request.wdata = 32'hFFFF_FFFF;
      ahb.pending.push_back(request);
      ahb.pending.push_back(ahb.request(table_address(7, 7), 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
      ahb.execute();
      check_results('{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY},
                    '{0, 0, 0, 32'h1C3, 0, 0, 0, 32'h5A5A5, 32'h1C3}, "behind another slave", 32'h55);

      // IDLE and BUSY cycles with hsel high are not transfers, SEQ is
      ahb.pending.delete();
      request = ahb.request(ADDR_CTRL, 1, 32'h1);
      request.trans = HTRANS_IDLE;
      ahb.pending.push_back(request);
      request.trans = HTRANS_BUSY;
      ahb.pending.push_back(request);
      request = ahb.request(ADDR_SLOT_EN, 1, 32'h155);
      request.trans = HTRANS_SEQ;
      ahb.pending.push_back(request);
      request = ahb.request(ADDR_SLOT_EN, 1, 32'h0);
      request.trans = HTRANS_IDLE;
      ahb.pending.push_back(request);
      ahb.execute();
      foreach (ahb.results[index])
        check(ahb.results[index].resp == RESP_OKAY && (index == 2 || ahb.results[index].waits == 0),
              $sformatf("IDLE or BUSY transfer %0d: response %0d with %0d wait states", index,
                        ahb.results[index].resp, ahb.results[index].waits));
      reg_expect(ADDR_CTRL, 0, '1, "CTRL after IDLE and BUSY cycles");
      reg_expect(ADDR_SLOT_EN, 32'h155, '1, "SLOT_EN after a SEQ transfer and an IDLE cycle");

      // Random selects and addresses on idle cycles
      ahb.idle_noise = 1;
      for (int entry = 0; entry < 8; entry++) begin
        reg_expect(table_address(15, entry), {12'h0, table_pattern(15, entry)}, '1, "table with bus noise");
        reg_expect(ADDR_CTRL, 0, '1, "CTRL with bus noise");
      end
      ahb.idle_noise = 0;
      reg_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FF0F, "STATUS at the end");
      $display("FIGURE cycles %0d", board.cycle - stream_start_cycle);
    endtask

    // Compares the results of a pipelined list; skip marks transfers of
    // another slave or writes whose data is not read.
    task check_results(int responses [], logic [31:0] data [], string what, logic [31:0] skip = '0);
      check(ahb.results.size() == responses.size(), $sformatf("%s: %0d results for %0d transfers", what,
            ahb.results.size(), responses.size()));
      foreach (responses[index]) begin
        if (index >= ahb.results.size() || skip[index])
          continue;
        check(int'(ahb.results[index].resp) == responses[index],
              $sformatf("%s transfer %0d: response %0d, expected %0d", what, index, ahb.results[index].resp,
                        responses[index]));
        if (responses[index] == RESP_OKAY && !ahb.pending[index].write)
          check(ahb.results[index].rdata == data[index],
                $sformatf("%s transfer %0d: read %08h, expected %08h", what, index, ahb.results[index].rdata,
                          data[index]));
      end
    endtask

    // UNMAPPED ADDRESSES
    // Table set 0 holds data set 0 for the stream, the other sets a pattern.
    // Unmapped addresses are chosen so that a decoder that drops address
    // bit 10 or 11 would hit CTRL, SLOT_EN or a table entry.
    function logic [19:0] unmapped_table_entry(int set, int entry);
      return set == 0 ? parameter_entry(0, entry) : table_pattern(set, entry);
    endfunction

    task unmapped_table_fill();
      program_set(0, 0);
      for (int set = 1; set < 16; set++) begin
        ahb.pending.delete();
        for (int entry = 0; entry < ENTRIES; entry++)
          ahb.pending.push_back(ahb.request(table_address(set, entry), 1, {12'(random_next()), table_pattern(set, entry)}));
        ahb.execute();
        foreach (ahb.results[index])
          check(ahb.results[index].resp == RESP_OKAY, $sformatf("table write set %0d entry %0d: response %0d", set,
                index, ahb.results[index].resp));
      end
    endtask

    task unmapped_table_check(string what);
      for (int set = 0; set < 16; set++) begin
        ahb.pending.delete();
        for (int entry = 0; entry < ENTRIES; entry++)
          ahb.pending.push_back(ahb.request(table_address(set, entry), 0, '0));
        ahb.execute();
        foreach (ahb.results[index])
          check(ahb.results[index].resp == RESP_OKAY
                && ahb.results[index].rdata == {12'h0, unmapped_table_entry(set, index)},
                $sformatf("%s: table set %0d entry %0d reads %08h response %0d, expected %05h", what, set, index,
                          ahb.results[index].rdata, ahb.results[index].resp, unmapped_table_entry(set, index)));
      end
    endtask

    // An access to an unmapped address ends with ERROR after one wait state,
    // and hrdata keeps the data of the last completed read.
    task expect_unmapped(logic [11:0] addr, bit write, logic [31:0] wdata, logic [31:0] held, string what);
      ahb_result_t result;
      ahb.transfer(ahb.request(addr, write, wdata), result);
      check(result.resp == RESP_ERROR && result.waits == 1,
            $sformatf("%s: %s 0x%03h: response %0d after %0d wait states, expected ERROR in two cycles", what,
                      write ? "write" : "read", addr, result.resp, result.waits));
      check(result.rdata == held && bus.hrdata == held,
            $sformatf("%s: hrdata %08h after the %s of 0x%03h, expected %08h from the last read", what,
                      result.rdata, write ? "write" : "read", addr, held));
    endtask

    task test_unmapped();
      logic [11:0] addresses [$];
      logic [11:0] addr;
      logic [31:0] held;
      logic [31:0] data;
      int resp;
      int set;
      int entry;
      bit flag_seen;
      bring_up();
      check_reset_values();
      unmapped_table_fill();
      reg_write(ADDR_SLOT_EN, 32'h2AA);
      reg_write(ADDR_CTRL, 1);

      // Reads and writes with the stream running
      addresses = '{12'h01C, 12'h020, 12'h024, 12'h03C, 12'h080, 12'h100, 12'h200, 12'h3FC, 12'h400, 12'h404,
                    12'h418, 12'h41C, 12'h7E0, 12'h7F8, 12'h7FC};
      repeat (5)
        addresses.push_back(12'h01C + 12'(4 * random_below(505)));
      source.gap_between = 100;
      source.gap_longest = 60;
      board.ready_percent = 80;
      send_windows(0, 0, 0, 30);
      foreach (addresses[index]) begin
        addr = addresses[index];
        set = index % 16;
        entry = (index * 7) % ENTRIES;
        reg_read(table_address(set, entry), held);
        check(held == {12'h0, unmapped_table_entry(set, entry)},
              $sformatf("table set %0d entry %0d reads %08h before the unmapped accesses", set, entry, held));
        expect_unmapped(addr, 0, '0, held, "read");
        expect_unmapped(addr, 1, 32'h0, held, "write of zeros");
        expect_unmapped(addr, 1, 32'hFFFF_FFFF, held, "write of ones");
        expect_unmapped(addr, 1, ~{12'h0, unmapped_table_entry(set, entry)}, held, "write of a pattern");
        expect_unmapped(addr, 0, '0, held, "read after the writes");
      end
      wait_stream_done();
      check(board.windows_out == 30 && board.windows_checked == 30,
            $sformatf("%0d windows out, %0d checked, of 30 sent", board.windows_out, board.windows_checked));
      check_counters();
      check_status_at_rest(0);
      reg_expect(ADDR_CTRL, 1, '1, "CTRL after unmapped accesses");
      reg_expect(ADDR_SLOT_EN, 32'h2AA, '1, "SLOT_EN after unmapped accesses");
      unmapped_table_check("after unmapped accesses");

      // Back to back with mapped transfers
      ahb.pending.delete();
      ahb.pending.push_back(ahb.request(ADDR_CTRL, 0, '0));
      ahb.pending.push_back(ahb.request(12'h01C, 0, '0));
      ahb.pending.push_back(ahb.request(12'h7FC, 1, 32'h0));
      ahb.pending.push_back(ahb.request(12'h420, 1, 32'h0));
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
      ahb.pending.push_back(ahb.request(12'h3FC, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 1, 32'h155));
      ahb.pending.push_back(ahb.request(12'h404, 1, 32'h3FF));
      ahb.pending.push_back(ahb.request(12'h7FC, 0, '0));
      ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
      ahb.execute();
      check_results('{RESP_OKAY, RESP_ERROR, RESP_ERROR, RESP_ERROR, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_ERROR,
                      RESP_ERROR, RESP_OKAY},
                    '{32'h1, 0, 0, 0, 32'h2AA, 0, 0, 0, 0, 32'h155}, "back-to-back");
      foreach (ahb.results[index])
        if (index < ahb.pending.size() && ahb.pending[index].addr inside {[12'h01C : 12'h7FC]})
          check(ahb.results[index].waits == 1, $sformatf("back-to-back transfer %0d: ERROR after %0d wait states",
                index, ahb.results[index].waits));
      if (ahb.results.size() == 10)
        check(ahb.results[1].rdata == 32'h1 && ahb.results[5].rdata == 32'h2AA && ahb.results[8].rdata == 32'h2AA,
              $sformatf("back-to-back: hrdata %08h, %08h and %08h after unmapped reads, expected 1, 2aa and 2aa",
                        ahb.results[1].rdata, ahb.results[5].rdata, ahb.results[8].rdata));
      reg_expect(ADDR_CTRL, 1, '1, "CTRL after back-to-back unmapped writes");

      // In core reset, as STATUS_H shows it
      fork
        core_reset(reset_length * 2);
        begin
          flag_seen = 0;
          for (int poll = 0; poll < 20 && !flag_seen; poll++) begin
            ahb.read(ADDR_STATUS_H, data, resp);
            flag_seen = resp == RESP_OKAY && data == 1;
          end
          check(flag_seen, "STATUS_H did not show the core reset");
          expect_unmapped(12'h01C, 0, '0, 32'h1, "in core reset");
          expect_unmapped(12'h7FC, 1, 32'h0, 32'h1, "in core reset");
          expect_unmapped(12'h024, 1, 32'h0, 32'h1, "in core reset");
          expect_unmapped(12'h7FC, 0, '0, 32'h1, "in core reset");
          ahb.read(ADDR_STATUS_H, data, resp);
          check(resp == RESP_OKAY && data == 1,
                $sformatf("STATUS_H %08h response %0d after the accesses, the core reset ended too early", data, resp));
        end
      join
      wait_core_ready();
      check_reset_values();
      unmapped_table_check("after unmapped accesses in core reset");

      // First access after an AHB reset, on the third hclk edge after
      // hresetn rises. hrdata is zero after the reset and must stay so.
      reg_write(ADDR_CTRL, 1);
      reg_write(ADDR_SLOT_EN, 32'h1C3);
      for (int round = 0; round < 4; round++) begin
        #(random_range(1, 25) * 0.1);
        ahb_reset(reset_length);
        ahb_first_cycle();
        case (round)
          0: expect_unmapped(12'h01C, 0, '0, 32'h0, "first access after an AHB reset");
          1: expect_unmapped(12'h7FC, 1, 32'h0, 32'h0, "first access after an AHB reset");
          2: expect_unmapped(12'h400, 1, 32'h0, 32'h0, "first access after an AHB reset");
          default: begin
            ahb.pending.delete();
            ahb.pending.push_back(ahb.request(12'h024, 1, 32'h0));
            ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
            ahb.pending.push_back(ahb.request(12'h7FC, 0, '0));
            ahb.execute();
            check_results('{RESP_ERROR, RESP_OKAY, RESP_ERROR}, '{0, 32'h1C3, 0}, "first accesses after an AHB reset");
            if (ahb.results.size() == 3)
              check(ahb.results[0].waits == 1 && ahb.results[2].waits == 1 && ahb.results[0].rdata == 0
                    && ahb.results[2].rdata == 32'h1C3,
                    $sformatf("first accesses after an AHB reset: %0d and %0d wait states, hrdata %08h and %08h",
                              ahb.results[0].waits, ahb.results[2].waits, ahb.results[0].rdata,
                              ahb.results[2].rdata));
          end
        endcase
        reg_expect(ADDR_CTRL, 1, '1, $sformatf("CTRL after AHB reset round %0d", round));
        reg_expect(ADDR_SLOT_EN, 32'h1C3, '1, $sformatf("SLOT_EN after AHB reset round %0d", round));
      end
      unmapped_table_check("at the end");
      $display("FIGURE cycles %0d", board.cycle - stream_start_cycle);
    endtask

    // EVERY UNMAPPED WORD
    // Reads of the core registers that the stream does not change, for
    // bursts through them. Any other mapped read only has to answer OKAY.
    function automatic bit unmapped_all_known(logic [11:0] addr, output logic [31:0] data);
      data = '0;
      case (addr)
        ADDR_CTRL:     data = 32'h1;
        ADDR_SLOT_EN:  data = 32'h2AA;
        ADDR_STATUS_H: data = 32'h0;
        default: begin
          if (addr >= ADDR_TABLE) begin
            data = {12'h0, unmapped_table_entry(int'(addr[10:7]), int'(addr[6:2]))};
            return 1;
          end
          return 0;
        end
      endcase
      return 1;
    endfunction

    // Runs the pending list and judges each transfer by its address. An
    // unmapped one ends with ERROR after one wait state and shows the data
    // of the last OKAY read, which the list carries forward from held.
    task unmapped_all_list(string what, inout logic [31:0] held, output int errors);
      logic [31:0] expected;
      logic [11:0] addr;
      errors = 0;
      ahb.execute();
      check(ahb.results.size() == ahb.pending.size(), $sformatf("%s: %0d results for %0d transfers", what,
            ahb.results.size(), ahb.pending.size()));
      foreach (ahb.results[index]) begin
        if (index >= ahb.pending.size())
          break;
        addr = ahb.pending[index].addr;
        if (addr inside {[12'h01C : 12'h7FC]}) begin
          errors++;
          check(ahb.results[index].resp == RESP_ERROR && ahb.results[index].waits == 1,
                $sformatf("%s: %s 0x%03h (%s): response %0d after %0d wait states, expected ERROR in two cycles",
                          what, ahb.pending[index].write ? "write" : "read", addr,
                          ahb.pending[index].trans == HTRANS_SEQ ? "SEQ" : "NONSEQ", ahb.results[index].resp,
                          ahb.results[index].waits));
          check(ahb.results[index].rdata == held,
                $sformatf("%s: hrdata %08h after 0x%03h, expected %08h from the last read", what,
                          ahb.results[index].rdata, addr, held));
        end else begin
          check(ahb.results[index].resp == RESP_OKAY,
                $sformatf("%s: %s 0x%03h: response %0d", what, ahb.pending[index].write ? "write" : "read", addr,
                          ahb.results[index].resp));
          if (!ahb.pending[index].write) begin
            if (unmapped_all_known(addr, expected))
              check(ahb.results[index].rdata == expected,
                    $sformatf("%s: read 0x%03h: %08h, expected %08h", what, addr, ahb.results[index].rdata, expected));
            held = ahb.results[index].rdata;
          end
        end
      end
    endtask

    // An incrementing burst of beats word addresses from first, NONSEQ then SEQ.
    task unmapped_all_burst(logic [11:0] first, int beats, bit write);
      ahb_request_t request;
      logic [31:0] data;
      logic [11:0] addr;
      for (int beat = 0; beat < beats; beat++) begin
        addr = first + 12'(4 * beat);
        data = addr >= ADDR_TABLE ? {12'h0, unmapped_table_entry(int'(addr[10:7]), int'(addr[6:2]))}
                                  : ~{12'h0, unmapped_table_entry(int'(addr[10:7]), int'(addr[6:2]))};
        if (addr == ADDR_CTRL)
          data = 32'h1;
        else if (addr == ADDR_SLOT_EN)
          data = 32'h2AA;
        request = ahb.request(addr, write, data);
        if (beat > 0)
          request.trans = HTRANS_SEQ;
        ahb.pending.push_back(request);
      end
    endtask

    task test_unmapped_all();
      logic [11:0] addr;
      logic [31:0] held;
      logic [31:0] data;
      logic [11:0] core_addresses [$];
      logic [11:0] unmapped_addresses [$];
      int errors;
      int words;
      int seq_errors;
      int behind_waiting;
      bring_up();
      check_reset_values();
      unmapped_table_fill();
      reg_write(ADDR_SLOT_EN, 32'h2AA);
      reg_write(ADDR_CTRL, 1);
      source.gap_between = 100;
      source.gap_longest = 60;
      board.ready_percent = 80;
      send_windows(0, 0, 0, 20);

      // Every word, read and written, with a fresh read every 32 words. A
      // write carries the inverse of the table entry that a decoder without
      // address bit 11 would reach.
      words = 0;
      for (int word = 7; word < 512; word++) begin
        addr = 12'(4 * word);
        if (word % 32 == 7) begin
          reg_read(table_address(word % 16, word % ENTRIES), held);
          check(held == {12'h0, unmapped_table_entry(word % 16, word % ENTRIES)},
                $sformatf("table set %0d entry %0d reads %08h", word % 16, word % ENTRIES, held));
        end
        expect_unmapped(addr, 0, '0, held, "every word");
        expect_unmapped(addr, 1, ~{12'h0, unmapped_table_entry(int'(addr[10:7]), int'(addr[6:2]))}, held,
                        "every word");
        words++;
      end
      check(words == 505, $sformatf("%0d unmapped words, expected 505", words));

      // Bursts of 16 beats over the whole map below the table, reads then
      // writes, each burst within its 1 KB page. The first read burst starts
      // on CTRL and steps from STATUS_H into the unmapped words.
      seq_errors = 0;
      for (int first = 0; first < 12'h800; first += 12'h40) begin
        ahb.pending.delete();
        unmapped_all_burst(12'(first), 16, 0);
        unmapped_all_list($sformatf("read burst from 0x%03h", first), held, errors);
        seq_errors += errors;
      end
      for (int first = 12'h40; first < 12'h800; first += 12'h40) begin
        ahb.pending.delete();
        unmapped_all_burst(12'(first), 16, 1);
        unmapped_all_list($sformatf("write burst from 0x%03h", first), held, errors);
        seq_errors += errors;
      end

      // From a mapped word into unmapped ones: writes from STATUS_H, reads
      // from WIN_IN, and the top of the range up to the table in one list
      ahb.pending.delete();
      unmapped_all_burst(ADDR_STATUS_H, 10, 1);
      unmapped_all_burst(ADDR_WIN_IN, 12, 0);
      unmapped_all_burst(12'h7E0, 8, 0);
      unmapped_all_burst(ADDR_TABLE, 8, 0);
      unmapped_all_burst(12'h7F0, 4, 1);
      unmapped_all_burst(ADDR_TABLE + 12'h40, 4, 0);
      unmapped_all_list("bursts across the map edges", held, errors);
      seq_errors += errors;
      $display("unmapped beats in bursts %0d", seq_errors);

      // Pipelined behind a core access that is still in its wait states
      core_addresses = '{ADDR_CTRL, ADDR_SLOT_EN, ADDR_STATUS, ADDR_WIN_IN, table_address(0, 3), table_address(9, 31)};
      unmapped_addresses = '{12'h01C, 12'h400, 12'h404, 12'h7FC, 12'h41C, 12'h020};
      behind_waiting = 0;
      foreach (core_addresses[index]) begin
        ahb.pending.delete();
        ahb.pending.push_back(ahb.request(core_addresses[index], 0, '0));
        ahb.pending.push_back(ahb.request(unmapped_addresses[index], 0, '0));
        ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 1, 32'h2AA));
        ahb.pending.push_back(ahb.request(unmapped_addresses[(index + 1) % 6], 1, 32'h3FF));
        ahb.pending.push_back(ahb.request(table_address(index + 1, index), 1,
                                              {12'h0, unmapped_table_entry(index + 1, index)}));
        ahb.pending.push_back(ahb.request(unmapped_addresses[(index + 2) % 6], 1, 32'h1));
        ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
        ahb.pending.push_back(ahb.request(unmapped_addresses[(index + 3) % 6], 0, '0));
        unmapped_all_list($sformatf("behind core access %0d", index), held, errors);
        if (ahb.results.size() == 8)
          for (int slot = 0; slot < 8; slot += 2)
            if (ahb.results[slot].waits >= 2 && ahb.results[slot + 1].resp == RESP_ERROR)
              behind_waiting++;
      end
      $display("FIGURE unmapped_behind_waiting %0d", behind_waiting);
      check(behind_waiting == 24, $sformatf("%0d of 24 unmapped accesses behind a waiting core access", behind_waiting));

      // Nothing changed
      wait_stream_done();
      check(board.windows_out == 20 && board.windows_checked == 20,
            $sformatf("%0d windows out, %0d checked, of 20 sent", board.windows_out, board.windows_checked));
      check_counters();
      check_status_at_rest(0);
      reg_expect(ADDR_CTRL, 1, '1, "CTRL after every unmapped word");
      reg_expect(ADDR_SLOT_EN, 32'h2AA, '1, "SLOT_EN after every unmapped word");
      reg_expect(ADDR_STATUS_H, 0, '1, "STATUS_H after every unmapped word");
      reg_read(ADDR_SLOT_EN, held);
      expect_unmapped(12'h7FC, 0, '0, held, "last word");
      unmapped_table_check("after every unmapped word");
      $display("FIGURE cycles %0d", board.cycle - stream_start_cycle);
    endtask

    // RESETS
    logic [19:0] sweep_value [ENTRIES];   // table set 9 as the bench knows it
    bit          sweep_either [ENTRIES];  // entry holds one of two values
    logic [19:0] sweep_other [ENTRIES];

    task sweep_set_init();
      ahb.pending.delete();
      for (int entry = 0; entry < ENTRIES; entry++) begin
        sweep_value[entry] = table_pattern(9, entry);
        sweep_either[entry] = 0;
        ahb.pending.push_back(ahb.request(table_address(9, entry), 1, {12'h0, sweep_value[entry]}));
      end
      ahb.execute();
    endtask

    // Reads an entry of set 9; a write cut off by a reset leaves the old or
    // the new value, whole.
    task sweep_entry_check(int entry, string what);
      logic [31:0] data;
      reg_read(table_address(9, entry), data);
      if (sweep_either[entry]) begin
        check(data == {12'h0, sweep_value[entry]} || data == {12'h0, sweep_other[entry]},
              $sformatf("%s: entry %0d reads %05h, neither %05h nor %05h", what, entry, data, sweep_value[entry],
                        sweep_other[entry]));
        sweep_value[entry] = data[19:0];
        sweep_either[entry] = 0;
      end else
        check(data == {12'h0, sweep_value[entry]},
              $sformatf("%s: entry %0d reads %05h, expected %05h", what, entry, data, sweep_value[entry]));
    endtask

    // Starts one access and asserts a reset a given number of hclk edges
    // after its address phase (-1: before it), at a random point in the cycle.
    task access_with_reset(ahb_request_t request, int edges, bit core_side, bit ahb_side, output ahb_result_t result);
      realtime fraction;
      fraction = random_range(50, 2450) * 0.001;
      ahb.pending.delete();
      ahb.pending.push_back(request);
      fork
        ahb.execute();
        begin
          @(negedge bus.hclk);
          if (edges >= 0) begin
            @(posedge bus.hclk);
            repeat (edges)
              @(posedge bus.hclk);
            #(fraction);
          end else
            #(fraction / 2.1);
          if (core_side && ahb_side)
            both_resets(reset_length);
          else if (core_side)
            core_reset(reset_length);
          else
            ahb_reset(reset_length);
        end
      join
      result = ahb.results[0];
    endtask

    task test_resets();
      ahb_request_t request;
      ahb_result_t result;
      logic [31:0] data;
      int resp;
      int length;
      int entry;

      // Random start state, noise on the inputs until the resets
      ahb.idle_noise = 1;
      bring_up();
      ahb.idle_noise = 0;
      check_reset_values();
      program_set(0, 0);
      sweep_set_init();
      reg_write(ADDR_CTRL, 1);

      // Core reset alone in mid-traffic, at its minimum length. Core
      // accesses get ERROR and STATUS_H shows the reset meanwhile.
      send_windows(0, 0, 0, 40);
      while (board.windows_out < 3)
        @(posedge bus.clk);
      reg_write(ADDR_SLOT_EN, 32'h1FF);
      fork
        core_reset(reset_length);
        begin
          repeat (8)
            @(posedge bus.hclk);
          request = ahb.request(ADDR_WIN_IN, 0, '0);
          ahb.transfer(request, result);
          check(result.resp == RESP_ERROR && result.waits <= 1,
                $sformatf("core read in core reset: response %0d after %0d wait states", result.resp, result.waits));
          ahb.read(ADDR_STATUS_H, data, resp);
          check(resp == RESP_OKAY && data == 1 && ahb.results[0].waits == 0,
                $sformatf("STATUS_H in core reset: %08h response %0d wait states %0d", data, resp,
                          ahb.results[0].waits));
        end
      join
      // The first beat waits from the first cycle after the reset
      send_windows(0, 0, 40, 12);
      wait_core_ready();
      check_reset_values();
      reg_write(ADDR_CTRL, 1);
      wait_stream_done();
      check(board.windows_checked >= 12, "windows after the core reset not checked");
      check_counters();

      // AHB reset alone in mid-traffic: the stream goes on
      send_windows(0, 0, 52, 30);
      while (board.windows_in < 5)
        @(posedge bus.clk);
      fork
        begin
          #(random_range(1, 60) * 1.0);
          ahb_reset(reset_length);
        end
        for (int poll = 0; poll < 3; poll++) begin
          ahb.read(ADDR_WIN_IN, data, resp);
          if (resp == RESP_ABORTED)
            break;
        end
      join
      while (!bus.hresetn)
        @(posedge bus.hclk);
      ahb_first_cycle();
      reg_expect(ADDR_SLOT_EN, SLOT_EN_RESET, '1, "first access after the AHB reset");
      wait_stream_done();
      check_counters();
      check(board.windows_out == 42, $sformatf("%0d windows out since the core reset, expected 42",
            board.windows_out));

      // Both resets together in mid-traffic, at the minimum length
      send_windows(0, 0, 82, 20);
      while (board.windows_out < 44)
        @(posedge bus.clk);
      entry = 3;
      sweep_other[entry] = ~sweep_value[entry];
      sweep_either[entry] = 1;
      access_with_reset(ahb.request(table_address(9, entry), 1, {12'hFFF, sweep_other[entry]}), 1, 1, 1, result);
      ahb_first_cycle();
      ahb.read(ADDR_STATUS_H, data, resp);
      check(resp == RESP_OKAY && ahb.results[0].waits == 0 && data <= 1,
            $sformatf("first STATUS_H read after both resets: %08h response %0d", data, resp));
      send_windows(0, 0, 2, 6);
      wait_core_ready();
      check_reset_values();
      sweep_entry_check(entry, "write cut by both resets");
      reg_write(ADDR_CTRL, 1);
      wait_stream_done();
      check(board.windows_out == 6 && board.windows_checked == 6, "windows after both resets");
      check_counters();

      // Length of a table write in hclk cycles
      request = ahb.request(table_address(9, 0), 1, {12'h0, sweep_value[0]});
      ahb.transfer(request, result);
      length = int'(result.waits) + 1;
      $display("a table write takes %0d hclk cycles", length);
      check(length >= 3 && length < 60, $sformatf("table write of %0d hclk cycles", length));

      // AHB reset swept over a table write and a table read. The first
      // access after the reset must return its own data, not the answer to
      // the access that was cut off.
      for (int edges = -1; edges <= length + 1; edges++) begin
        entry = 1 + (edges + 1) % 12;
        sweep_other[entry] = table_pattern(9, entry + 3 * edges + 7) ^ 20'hF0F0F;
        sweep_either[entry] = 1;
        access_with_reset(ahb.request(table_address(9, entry), 1, {12'h0, sweep_other[entry]}), edges, 0, 1, result);
        ahb_first_cycle();
        sweep_entry_check(20, $sformatf("first access after an AHB reset at edge %0d of a write", edges));
        sweep_entry_check(entry, $sformatf("write cut by an AHB reset at edge %0d", edges));
        sweep_entry_check(entry ^ 1, $sformatf("neighbour of a write cut at edge %0d", edges));

        access_with_reset(ahb.request(table_address(9, entry + 16), 0, '0), edges, 0, 1, result);
        ahb_first_cycle();
        sweep_entry_check(21, $sformatf("first access after an AHB reset at edge %0d of a read", edges));
      end

      // Core reset swept over a table write and a SLOT_EN read
      for (int edges = -1; edges <= length + 1; edges++) begin
        entry = 1 + (edges + 1) % 12;
        sweep_other[entry] = table_pattern(9, entry + 5 * edges + 3) ^ 20'h0F0F0;
        sweep_either[entry] = 1;
        access_with_reset(ahb.request(table_address(9, entry), 1, {12'h0, sweep_other[entry]}), edges, 1, 0, result);
        check(result.resp == RESP_OKAY || result.resp == RESP_ERROR,
              $sformatf("write with a core reset at edge %0d: response %0d", edges, result.resp));
        wait_core_ready();
        sweep_entry_check(entry, $sformatf("write cut by a core reset at edge %0d", edges));
        sweep_entry_check(entry ^ 1, $sformatf("neighbour of a write cut by a core reset at edge %0d", edges));

        reg_write(ADDR_SLOT_EN, 32'h2AB);
        access_with_reset(ahb.request(ADDR_SLOT_EN, 0, '0), edges, 1, 0, result);
        check(result.resp == RESP_ERROR || (result.resp == RESP_OKAY && result.rdata == 32'h2AB),
              $sformatf("SLOT_EN read with a core reset at edge %0d: %08h response %0d", edges, result.rdata,
                        result.resp));
        wait_core_ready();
        reg_expect(ADDR_SLOT_EN, SLOT_EN_RESET, '1, "SLOT_EN after a core reset");
      end

      // Core reset swept over a SLOT_EN write and a read right behind it.
      // The read waits for the acknowledge of the write to fall, and a
      // reset seen meanwhile ends it with ERROR.
      for (int edges = 0; edges <= length + 4; edges++) begin
        ahb.pending.delete();
        ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 1, 32'h2AB));
        ahb.pending.push_back(ahb.request(ADDR_SLOT_EN, 0, '0));
        fork
          ahb.execute();
          begin
            @(negedge bus.hclk);
            @(posedge bus.hclk);
            repeat (edges)
              @(posedge bus.hclk);
            #(random_range(50, 2450) * 0.001);
            core_reset(reset_length);
          end
        join
        check(ahb.results[0].resp == RESP_OKAY || ahb.results[0].resp == RESP_ERROR,
              $sformatf("write with a core reset at edge %0d: response %0d", edges, ahb.results[0].resp));
        check(ahb.results[1].resp == RESP_ERROR || (ahb.results[1].resp == RESP_OKAY && ahb.results[1].rdata == 32'h2AB),
              $sformatf("read behind a write with a core reset at edge %0d: %08h response %0d", edges,
                        ahb.results[1].rdata, ahb.results[1].resp));
        check(!(ahb.results[0].resp == RESP_ERROR && ahb.results[1].resp == RESP_OKAY),
              $sformatf("read served after the write ended with ERROR, core reset at edge %0d", edges));
        wait_core_ready();
      end
      reg_expect(ADDR_SLOT_EN, SLOT_EN_RESET, '1, "SLOT_EN after the back-to-back sweep");

      // An access in the first hclk cycle after a core reset gets ERROR or
      // its data, and one after STATUS_H clears is served
      core_reset(reset_length);
      @(posedge bus.hclk);
      ahb.read(ADDR_SLOT_EN, data, resp);
      check(resp == RESP_ERROR || (resp == RESP_OKAY && data == SLOT_EN_RESET),
            $sformatf("SLOT_EN read in the first cycle after a core reset: %08h response %0d", data, resp));
      wait_core_ready();
      check_reset_values();

      // A long core reset: an access waiting when it comes ends with ERROR
      fork
        begin
          #(random_range(1, 10) * 1.0);
          core_reset(reset_length * 3);
        end
        begin
          for (int poll = 0; poll < 12; poll++) begin
            ahb.read(table_address(9, 22), data, resp);
            if (resp == RESP_OKAY)
              check(data == {12'h0, sweep_value[22]}, $sformatf("table read around a core reset: %08h", data));
            else
              check(resp == RESP_ERROR, $sformatf("table read around a core reset: response %0d", resp));
          end
        end
      join
      wait_core_ready();

      // Both resets at the minimum length on an idle block, then the stream
      // from the first cycle
      send_windows(0, 0, 10, 4);
      both_resets(reset_length);
      send_windows(0, 0, 14, 4);
      ahb_first_cycle();
      wait_core_ready();
      check_reset_values();
      reg_write(ADDR_CTRL, 1);
      wait_stream_done();
      check(board.windows_out == 4 && board.windows_checked == 4, "windows after the last resets");
      check_counters();
      for (int index = 0; index < 24; index++)
        sweep_entry_check(index, "set 9 at the end");
      print_cycles();
    endtask

  endclass

endpackage
