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
        "burst":     test_burst();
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

      // Unmapped addresses read zero and ignore writes
      unmapped = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h044, 12'h080, 12'h100, 12'h200, 12'h400, 12'h7FC};
      foreach (unmapped[index]) begin
        reg_expect(unmapped[index], 0, '1, "unmapped");
        reg_write(unmapped[index], '1);
        reg_expect(unmapped[index], 0, '1, "unmapped after a write");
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
      reg_expect(12'h7FC, 0, '1, "unmapped below the table");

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
      check_results('{RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_OKAY, RESP_ERROR, RESP_OKAY, RESP_OKAY,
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
