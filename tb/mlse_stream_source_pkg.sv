package mlse_stream_source_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import mlse_tb_pkg::*;

  class mlse_stream_source;

    virtual mlse_tb_if bus;

    // CONTROLS
    stream_item_t queue[$];
    bit           hold = 0;           // present no new window
    bit           idle_noise = 1;     // random data and tag while in_valid is low
    int           gap_between = 0;    // percent chance of idle cycles before a window
    int           gap_inside = 0;     // percent chance of idle cycles before a beat
    int           gap_longest = 8;
    int           windows_sent = 0;
    bit           flush_request = 0;

    // STATE
    stream_item_t current;
    bit           active = 0;
    int           beat = 0;
    int           gap = 0;
    bit           presented = 0;
    window_t      beat_window;        // window of the presented beat
    int           beat_index;         // its beat number in that window

    function new(virtual mlse_tb_if bus);
      this.bus = bus;
    endfunction

    function bit done();
      return queue.size() == 0 && !active && !presented;
    endfunction

    function void send(stream_item_t item);
      queue.push_back(item);
    endfunction

    function void send_window(window_t window);
      queue.push_back(whole_window(window));
    endfunction

    // Drops what is queued and the presented beat, for a core reset.
    function void flush();
      flush_request = 1;
    endfunction

    function void drive_noise();
      bus.in_valid = 0;
      if (idle_noise) begin
        bus.in_data = {random_next(), random_next()};
        bus.in_tag = 5'(random_next());
      end
      beat_window = '0;
      beat_index = 0;
    endfunction

    function void drive_beat();
      bus.in_valid = 1;
      bus.in_data = sample_word(current.window.data_set, current.window.window, beat);
      bus.in_tag[4] = current.start_mask[beat];
      bus.in_tag[3:0] = beat == int'(current.first_beat) ? current.window.tag_set : 4'(random_next());
      beat_window = current.window;
      beat_index = beat;
    endfunction

    // DRIVER
    // A beat is taken at an edge with in_ready high; the next one is
    // driven at the falling edge after it.
    task run();
      bus.in_valid = 0;
      bus.in_data = '0;
      bus.in_tag = '0;
      forever begin
        @(posedge bus.clk);
        if (presented && bus.in_ready && !flush_request) begin
          if (beat == int'(current.last_beat)) begin
            active = 0;
            windows_sent++;
            gap = random_chance(gap_between) ? random_range(1, gap_longest) : 0;
          end else begin
            if (current.pause_cycles != 0 && beat == int'(current.pause_beat))
              gap = int'(current.pause_cycles);
            else
              gap = random_chance(gap_inside) ? random_range(1, gap_longest) : 0;
            beat++;
          end
          presented = 0;
        end

        @(negedge bus.clk);
        if (flush_request) begin
          queue.delete();
          active = 0;
          gap = 0;
          flush_request = 0;
          presented = 0;
          drive_noise();
        end else if (!presented) begin
          if (gap > 0) begin
            gap--;
            drive_noise();
          end else begin
            if (!active && !hold && queue.size() > 0) begin
              current = queue.pop_front();
              beat = int'(current.first_beat);
              active = 1;
            end
            if (active) begin
              drive_beat();
              presented = 1;
            end else
              drive_noise();
          end
        end
      end
    endtask

  endclass

endpackage
