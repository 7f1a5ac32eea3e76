package mlse_stream_scoreboard_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import mlse_tb_pkg::*;
  import mlse_stream_source_pkg::*;

  class mlse_stream_scoreboard;

    virtual mlse_tb_if bus;
    mlse_stream_source source;

    // Data set whose parameters each table set holds, -1 while unknown
    int table_content [16];

    // WINDOWS IN FLIGHT
    typedef struct packed {
      window_t window;
      logic    clean;     // all 20 beats of one window, in order
      logic    known;     // table set held the window's parameters at its first beat
      logic    checked;   // results known
      logic    complete;  // 20 beats accepted
    } entry_t;

    entry_t  queue[$];

    bit      armed = 0;        // judge nothing before the first reset has acted
    int      frame_beat = 0;
    int      out_chunk = 0;
    int      windows_in = 0;
    int      windows_out = 0;
    int      windows_checked = 0;
    int      frame_errors = 0;
    int      beats_out = 0;
    int      largest_backlog = 0;
    longint  cycle = 0;
    longint  first_output_cycle = -1;
    longint  last_output_cycle = -1;
    longint  measure_from = -1;
    longint  measure_to = -1;
    int      measured_beats = 0;
    realtime measure_from_time = 0;
    realtime measure_to_time = 0;
    int      quiet_limit = 0;  // fail when windows wait this many cycles with no output
    int      last_failures = 0;

    // FRAMING-ERROR CLEARS
    // The ports do not show the core cycle of a FRAME_ERR clear, only that it
    // falls in the data phase of its write. Errors taken in that phase may or
    // may not count after it, so frame_errors is then the most the count can
    // be and frame_errors_least the least, until a read settles it.
    int      frame_errors_least = 0;
    bit      clear_open = 0;
    int      clear_saved_errors = 0;
    int      clear_saved_least = 0;
    int      clear_window_errors = 0;
    int      clears_done = 0;
    longint  clear_start_cycle = -1;
    longint  clear_end_cycle = -1;
    bit      error_this_cycle = 0;
    longint  error_run_start = -1;  // first cycle of the current run of framing errors, one a cycle

    // OUTPUT READY
    int      ready_percent = 100;
    bit      ready_hold = 0;

    function new(virtual mlse_tb_if bus, mlse_stream_source source);
      this.bus = bus;
      this.source = source;
      foreach (table_content[set])
        table_content[set] = -1;
    endfunction

    // Clears the stream state at the end of a core reset.
    function void restart();
      queue.delete();
      frame_beat = 0;
      out_chunk = 0;
      windows_in = 0;
      windows_out = 0;
      windows_checked = 0;
      frame_errors = 0;
      frame_errors_least = 0;
      clear_saved_errors = 0;
      clear_saved_least = 0;
      clear_window_errors = 0;
    endfunction

    function void count_frame_error();
      frame_errors++;
      error_this_cycle = 1;
      if (clear_open)
        clear_window_errors++;
      else
        frame_errors_least++;
    endfunction

    function int pending();
      return queue.size();
    endfunction

    task drive_ready();
      bus.out_ready = 0;
      forever begin
        @(negedge bus.clk);
        bus.out_ready = !ready_hold && random_chance(ready_percent);
      end
    endtask

    // INPUT FRAMING, AS THE BLOCK SEES IT
    function void take_beat();
      entry_t entry;
      if (frame_beat == 0) begin
        if (!bus.in_tag[4]) begin
          count_frame_error();
          return;
        end
        entry.window = source.beat_window;
        entry.window.tag_set = bus.in_tag[3:0];
        entry.clean = source.beat_index == 0 && source.beat_window.tag_set == bus.in_tag[3:0];
        entry.known = table_content[bus.in_tag[3:0]] == int'(source.beat_window.data_set);
        entry.checked = 0;
        entry.complete = 0;
        queue.push_back(entry);
        windows_in++;
        frame_beat = 1;
        if (queue.size() > largest_backlog)
          largest_backlog = queue.size();
        return;
      end

      if (bus.in_tag[4])
        count_frame_error();
      entry = queue[queue.size() - 1];
      if (source.beat_window != entry.window || source.beat_index != frame_beat)
        entry.clean = 0;
      frame_beat++;
      if (frame_beat == BEATS) begin
        entry.complete = 1;
        entry.checked = entry.clean && entry.known;
        frame_beat = 0;
      end
      queue[queue.size() - 1] = entry;
    endfunction

    // OUTPUT CHECK
    function void take_output();
      entry_t entry;
      logic [15:0] expected;
      beats_out++;
      if (first_output_cycle < 0)
        first_output_cycle = cycle;
      last_output_cycle = cycle;
      if (cycle >= measure_from && cycle < measure_to)
        measured_beats++;
      if (queue.size() == 0) begin
        fail($sformatf("output beat %04h with no window in flight", bus.out_data));
        return;
      end
      entry = queue[0];
      if (!entry.complete)
        fail("output of a window whose 20 beats are not all accepted");
      if (bus.out_last != (out_chunk == CHUNKS - 1))
        fail($sformatf("out_last %0b on chunk %0d of window %0d", bus.out_last, out_chunk, windows_out));
      if (entry.checked) begin
        expected = result_chunk(entry.window.data_set, entry.window.window, out_chunk);
        if (bus.out_data != expected)
          fail($sformatf("window %0d (set %0d window %0d tag %0d) chunk %0d: got %04h expected %04h",
                         windows_out, entry.window.data_set, entry.window.window, entry.window.tag_set,
                         out_chunk, bus.out_data, expected));
      end
      out_chunk++;
      if (out_chunk == CHUNKS) begin
        out_chunk = 0;
        void'(queue.pop_front());
        windows_out++;
        if (entry.checked)
          windows_checked++;
      end
    endfunction

    // CLEAR MONITOR
    // Follows the control port for word writes to FRAME_ERR. The count is
    // open from the address phase, and an ERROR response puts back what
    // the clear would have dropped. An AHB reset that cuts the write off
    // leaves the clear undecided.
    task watch_clears();
      bit clear_phase;
      bit hready;
      clear_phase = 0;
      forever begin
        @(posedge bus.hclk);
        hready = bus.other_phase ? bus.other_ready : bus.hreadyout;
        if (clear_phase && (!bus.hresetn || hready)) begin
          clear_phase = 0;
          clear_open = 0;
          clear_end_cycle = cycle;
          if (!bus.hresetn) begin
            frame_errors = clear_saved_errors + clear_window_errors;
            frame_errors_least = 0;
          end else if (bus.hresp) begin
            frame_errors = clear_saved_errors + clear_window_errors;
            frame_errors_least = clear_saved_least + clear_window_errors;
          end else
            clears_done++;
        end
        if (bus.hresetn && hready && bus.hsel && bus.htrans[1] && bus.hwrite && bus.haddr == ADDR_FRAME_ERR
            && bus.hsize == HSIZE_WORD) begin
          clear_phase = 1;
          clear_open = 1;
          clear_start_cycle = cycle;
          clear_saved_errors = frame_errors;
          clear_saved_least = frame_errors_least;
          clear_window_errors = 0;
          frame_errors = 0;
          frame_errors_least = 0;
        end
      end
    endtask

    // MONITOR
    task run();
      logic        last_valid;
      logic        last_ready;
      logic [15:0] last_data;
      logic        last_last;
      bit          in_reset;
      longint      quiet_cycles;
      last_valid = 0;
      last_ready = 0;
      last_data = 0;
      last_last = 0;
      in_reset = 0;
      quiet_cycles = 0;
      forever begin
        @(posedge bus.clk);
        cycle++;
        if (cycle == measure_from)
          measure_from_time = $realtime;
        if (cycle == measure_to)
          measure_to_time = $realtime;

        if (!bus.rst_n)
          in_reset = 1;
        else if (in_reset) begin
          in_reset = 0;
          restart();
        end

        error_this_cycle = 0;
        if (armed && !in_reset && bus.in_valid && bus.in_ready)
          take_beat();
        if (!error_this_cycle)
          error_run_start = -1;
        else if (error_run_start < 0)
          error_run_start = cycle;

        // Once valid, a beat stays until it is taken
        if (armed && last_valid && !last_ready && !in_reset)
          if (!bus.out_valid || bus.out_data != last_data || bus.out_last != last_last)
            fail($sformatf("out_valid %0b data %04h last %0b changed before the beat %04h was taken",
                           bus.out_valid, bus.out_data, bus.out_last, last_data));

        if (armed && bus.out_valid && bus.out_ready)
          take_output();

        // out_last counts in every cycle, with or without a beat
        if (armed && !in_reset && !bus.out_valid && bus.out_last) begin
          last_failures++;
          if (last_failures <= 5)
            fail("out_last high with out_valid low");
        end

        if (armed && quiet_limit > 0 && queue.size() > 0 && queue[0].complete && !(bus.out_valid && bus.out_ready)
            && !ready_hold) begin
          quiet_cycles++;
          if (quiet_cycles == quiet_limit)
            fail($sformatf("no output for %0d cycles with %0d windows in flight", quiet_limit, queue.size()));
        end else
          quiet_cycles = 0;

        last_valid = bus.out_valid;
        last_ready = bus.out_ready;
        last_data = bus.out_data;
        last_last = bus.out_last;
      end
    endtask

  endclass

endpackage
