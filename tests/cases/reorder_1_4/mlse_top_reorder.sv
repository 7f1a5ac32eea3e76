// Decision reorder that collects the tiles' chunks and sends every window in acceptance order.
module mlse_top_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // TILE DECISIONS
  input  logic [7:0]       dec_valid,
  input  logic [7:0][15:0] dec_data,
  input  logic [7:0][10:0] dec_addr,
  output logic [7:0]       window_done,

  // WINDOW ACCOUNTING
  input  logic             window_accepted,
  output logic             space,
  output logic             window_sent,

  // OUTPUT STREAM
  output logic             out_valid,
  input  logic             out_ready,
  output logic [15:0]      out_data,
  output logic             out_last
);

  localparam int TILES = mlse_pkg::TILES;
  localparam int WINDOWS = mlse_pkg::REORDER_WINDOWS;
  localparam int BANKS = 3;

  // QUEUE DEPTH
  // A block slot finishes chunk k at step 46 + 8k and chunk 15 one step after chunk 14, so it
  // sends at most two chunks in any 80 cycles and a tile at most 20. A queue holds no more
  // than 20 entries as long as no entry waits 80 cycles. The worst case comes when SLOT_EN
  // opens on full buffers: every tile starts its ten slots within one ring turn, and chunks
  // 14 and 15 of all 80 windows arrive within 20 cycles, at most 64 of them for one bank
  // (four windows of each tile). The tile whose burst comes last waits behind the older
  // entries of the others and fills its queue with all 20 chunks. The queues assert on
  // overflow.
  localparam int QUEUE_DEPTH = 20;

  // ENTRY FIELDS
  // Stamp, bank, row, lane and chunk, from the top bit down.
  localparam int STAMP_W = 8;
  localparam int ENTRY_W = STAMP_W + 2 + 7 + 2 + 16;

  // TILE REACH
  logic [TILES-1:0]       reach_valid;
  logic [15:0]            reach_data [TILES];
  logic [10:0]            reach_addr [TILES];

  // INPUT REGISTERS
  logic [TILES-1:0]       chunk_valid;
  logic [TILES-1:0]       window_done_q;
  logic [15:0]            chunk_data [TILES];
  logic [6:0]             chunk_window [TILES];
  logic [3:0]             chunk_number [TILES];

  // QUEUES
  logic [STAMP_W-1:0]     now;
  logic [TILES-1:0]       head_valid;
  logic [ENTRY_W-1:0]     head_entry [TILES];
  logic [TILES-1:0]       head_change;
  logic [STAMP_W-1:0]     head_stamp [TILES];
  logic [STAMP_W-1:0]     next_stamp [TILES];
  logic [1:0]             head_bank [TILES];
  logic [TILES-1:0]       pop;
  logic [TILES-1:0]       older [TILES];
  logic [TILES-1:0]       older_next [TILES];
  logic [TILES-1:0]       grant [BANKS];

  // BANK WRITES
  logic [BANKS-1:0]       write_valid;
  logic [6:0]             write_row [BANKS];
  logic [1:0]             write_lane [BANKS];
  logic [15:0]            write_chunk [BANKS];

  // WINDOW STATE
  logic [WINDOWS-1:0]     complete;
  logic [WINDOWS-1:0]     complete_set;
  logic [6:0]             occupancy;
  logic [6:0]             occupancy_next;
  logic                   space_q;
  logic                   window_sent_q;

  // READ OUT
  logic [6:0]             read_window;
  logic [1:0]             read_word;
  logic [1:0]             read_bank;
  logic [6:0]             read_row;
  logic                   read_enable;
  logic                   window_ready;
  logic                   window_advanced;
  logic                   return_valid;
  logic [1:0]             return_bank;
  logic                   return_last;
  logic [63:0]            bank_data [BANKS];
  logic [63:0]            return_data;
  logic [63:0]            word_data [2];
  logic [1:0]             word_last;
  logic                   word_head;
  logic                   word_tail;
  logic [1:0]             word_count;
  logic [1:0]             beat;
  logic                   beat_take;
  logic                   word_pop;
  logic [15:0]            beat_data;
  logic                   beat_last;
  logic                   send_valid;
  logic [15:0]            send_data;
  logic                   send_last;

  // OUTPUT QUEUE
  logic                   out_load;
  logic                   out_drain;
  logic                   skid_take;
  logic                   skid_keep;
  logic [1:0]             skid_fill;      // one-hot write pointer
  logic [1:0]             skid_read;      // one-hot read pointer
  logic [1:0]             skid_count;
  logic [1:0]             count_on_load;
  logic [1:0]             count_on_hold;
  logic [15:0]            skid_data [2];
  logic [1:0]             skid_last;
  logic [15:0]            skid_head_data;
  logic                   skid_head_last;
  logic                   out_valid_q;
  logic [15:0]            out_data_q;
  logic                   out_last_q;
  logic                   sent_at_port;
  logic                   reset_seen = 1'b0;

  // CHECK QUALIFIER
  // The assertions judge only after a reset has acted, so this flag starts low and never falls.
  // It drives no logic, and synthesis removes it together with its start value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // TILE REACH
  // The outer tiles' pins stand far from the queues, so the chunks cross on a plain register
  // stage and the input registers stay by the logic that they feed. The data stage has no
  // enable, so that each bit is a net of two pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_valid <= '0;
    end else begin
      reach_valid <= dec_valid;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_reach
    always_ff @(posedge clk) begin
      reach_data[t] <= dec_data[t];
      reach_addr[t] <= dec_addr[t];
    end
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= '0;
    end else begin
      chunk_valid <= reach_valid;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_input
    always_ff @(posedge clk) begin
      if (reach_valid[t]) begin
        chunk_data[t] <= reach_data[t];
        chunk_window[t] <= reach_addr[t][10:4];
        chunk_number[t] <= reach_addr[t][3:0];
      end
    end

    // The splitter's window counts stand across the spine, so the end of a window goes there
    // from a register.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        window_done_q[t] <= 1'b0;
      end else begin
        window_done_q[t] <= chunk_valid[t] && chunk_number[t] == 4'd15;
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && chunk_valid[t]) begin
        assert (chunk_window[t][2:0] == 3'(t)) else $error("tile %0d returned a chunk of window %0d", t, chunk_window[t]);
      end
    end
  end

  // AGE STAMP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // CHUNK QUEUES
  for (genvar t = 0; t < TILES; t++) begin : g_queue
    logic [8:0]  word_address;
    logic [16:0] product;
    logic [6:0]  row;
    logic [1:0]  bank;

    // Word A = 4r + k/4 lies in bank A mod 3 at row A / 3, and A * 171 / 512 is A / 3 for A below 384.
    // The low bits of r are the tile number, so the division is taken on six bits only.
    assign word_address = {chunk_window[t][6:3], 3'(t), chunk_number[t][3:2]};
    assign product = 17'(word_address) * 17'd171;
    assign row = product[15:9];
    assign bank = 2'(word_address - 9'(row) * 9'd3);

    mlse_top_chunk_queue #(
      .DEPTH   (QUEUE_DEPTH),
      .WIDTH   (ENTRY_W),
      .STAMP_W (STAMP_W),
      .TILE    (t)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push        (chunk_valid[t]),
      .push_entry  ({now, bank, row, chunk_number[t][1:0], chunk_data[t]}),
      .pop         (pop[t]),
      .head_valid  (head_valid[t]),
      .head_entry  (head_entry[t]),
      .next_stamp  (next_stamp[t]),
      .head_change (head_change[t])
    );

    assign head_stamp[t] = head_entry[t][ENTRY_W-1 -: STAMP_W];
    assign head_bank[t] = head_entry[t][26:25];
  end

  // OLDEST FIRST
  // Stamps are compared modulo 256, which orders any two entries pushed less than 128 cycles
  // apart. The order of every pair of heads is kept in a register and worked out a cycle ahead
  // from the heads that the queues will present, so the arbiters start from flops.
  function automatic logic not_newer(input logic [STAMP_W-1:0] first, input logic [STAMP_W-1:0] second);
    logic [STAMP_W-1:0] difference;
    difference = second - first;
    return !difference[STAMP_W-1];
  endfunction

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      older_next[i][i] = 1'b1;
      for (int j = i + 1; j < TILES; j++) begin
        case ({head_change[i], head_change[j]})
          2'b10: older_next[i][j] = not_newer(next_stamp[i], head_stamp[j]);
          2'b01: older_next[i][j] = not_newer(head_stamp[i], next_stamp[j]);
          2'b11: older_next[i][j] = not_newer(next_stamp[i], next_stamp[j]);
          default: older_next[i][j] = older[i][j];
        endcase
        older_next[j][i] = !older_next[i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_change != '0) begin
      for (int i = 0; i < TILES; i++) begin
        older[i] <= older_next[i];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < TILES; i++) begin
        grant[b][i] = head_valid[i] && head_bank[i] == 2'(b);
        for (int j = 0; j < TILES; j++) begin
          if (j != i && head_valid[j] && head_bank[j] == 2'(b) && !older[i][j]) begin
            grant[b][i] = 1'b0;
          end
        end
      end
    end
  end

  assign pop = grant[0] | grant[1] | grant[2];

  // BANK WRITE STAGE
  for (genvar b = 0; b < BANKS; b++) begin : g_write
    logic [6:0]  row_select;
    logic [1:0]  lane_select;
    logic [15:0] chunk_select;

    always_comb begin
      row_select = '0;
      lane_select = '0;
      chunk_select = '0;
      for (int t = 0; t < TILES; t++) begin
        if (grant[b][t]) begin
          row_select = row_select | head_entry[t][24:18];
          lane_select = lane_select | head_entry[t][17:16];
          chunk_select = chunk_select | head_entry[t][15:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[b] <= 1'b0;
      end else begin
        write_valid[b] <= |grant[b];
      end
    end

    always_ff @(posedge clk) begin
      if (|grant[b]) begin
        write_row[b] <= row_select;
        write_lane[b] <= lane_select;
        write_chunk[b] <= chunk_select;
      end
    end

    mlse_top_reorder_bank u_bank (
      .clk         (clk),
      .scan_en     (scan_en),
      .write       (write_valid[b]),
      .write_row   (write_row[b]),
      .write_lane  (write_lane[b]),
      .write_chunk (write_chunk[b]),
      .read        (read_enable && read_bank == 2'(b)),
      .read_row    (read_row),
      .read_data   (bank_data[b])
    );
  end

  // Chunk 15 of window r is lane 3 of word 4r + 3, and chunks of a window arrive in order.
  always_comb begin
    complete_set = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [8:0] address;
      address = 9'({write_row[b], 2'b00}) - 9'(write_row[b]) + 9'(b);
      if (write_valid[b] && write_lane[b] == 2'd3 && address[1:0] == 2'd3) begin
        complete_set[address[8:2]] = 1'b1;
      end
    end
  end

  // READ OUT
  // The credit ignores a word leaving in the same cycle, so out_ready stays off the bank read
  // enables. The complete flag of the window being read is registered, and the cycle after a
  // window advances is skipped because that flag still belongs to the previous window.
  assign read_enable = window_ready && !window_advanced && 2'(word_count) + 2'(return_valid) < 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_ready <= 1'b0;
      window_advanced <= 1'b0;
    end else begin
      window_ready <= |(complete & (WINDOWS'(1) << read_window));
      window_advanced <= read_enable && read_word == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
    end else begin
      for (int w = 0; w < WINDOWS; w++) begin
        if (complete_set[w]) begin
          complete[w] <= 1'b1;
        end else if (read_enable && read_word == 2'd3 && read_window == 7'(w)) begin
          complete[w] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_window <= '0;
      read_word <= '0;
      read_bank <= '0;
      read_row <= '0;
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_enable;
      if (read_enable) begin
        read_word <= read_word + 2'd1;
        if (read_word == 2'd3) begin
          read_window <= read_window == 7'(WINDOWS - 1) ? 7'd0 : read_window + 7'd1;
        end
        read_bank <= read_bank == 2'd2 ? 2'd0 : read_bank + 2'd1;
        if (read_bank == 2'd2) begin
          read_row <= read_row + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      return_bank <= read_bank;
      return_last <= read_word == 2'd3;
    end
  end

  always_comb begin
    case (return_bank)
      2'd1: return_data = bank_data[1];
      2'd2: return_data = bank_data[2];
      default: return_data = bank_data[0];
    endcase
  end

  // WORD BUFFER
  // A beat leaves the word buffer when the output queue at the pins has room for it and for
  // the beat already on its way, counted from registers alone.
  assign beat_take = word_count != 2'd0 && 3'(skid_count) + 3'(out_valid_q) + 3'(send_valid) <= 3'd2;
  assign word_pop = beat_take && beat == 2'd3;
  assign beat_data = word_data[word_head][16*beat +: 16];
  assign beat_last = word_last[word_head] && beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_head <= 1'b0;
      word_tail <= 1'b0;
      word_count <= 2'd0;
      beat <= 2'd0;
    end else begin
      if (return_valid) begin
        word_tail <= !word_tail;
      end
      if (word_pop) begin
        word_head <= !word_head;
      end
      word_count <= word_count + 2'(return_valid) - 2'(word_pop);
      if (beat_take) begin
        beat <= beat + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_word
    always_ff @(posedge clk) begin
      if (return_valid && word_tail == 1'(e)) begin
        word_data[e] <= return_data;
        word_last[e] <= return_last;
      end
    end
  end

  // SEND STAGE
  // The beat crosses to the east pins from a register by the banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
    end else begin
      send_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      send_data <= beat_data;
      send_last <= beat_last;
    end
  end

  // OUTPUT QUEUE
  // The output register and two skid entries stand at the pins. out_ready steers only their
  // loads and pointers, one or two gates from the pin. A sent beat goes straight to the output
  // register when that is free, else into the skid, whose entry is written in any case and kept
  // only then.
  assign out_load = !out_valid_q || out_ready;
  assign out_drain = out_valid_q && out_ready;
  assign skid_take = out_load && skid_count != 2'd0;
  assign skid_keep = send_valid && !(out_load && skid_count == 2'd0);

  // Both outcomes of the count are formed from registers, and out_ready picks one at the end.
  assign count_on_load = skid_count == 2'd0 ? 2'd0 : skid_count - 2'd1 + 2'(send_valid);
  assign count_on_hold = skid_count + 2'(send_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_fill <= 2'b01;
      skid_read <= 2'b01;
      skid_count <= 2'd0;
    end else begin
      if (skid_keep) begin
        skid_fill <= {skid_fill[0], skid_fill[1]};
      end
      if (skid_take) begin
        skid_read <= {skid_read[0], skid_read[1]};
      end
      skid_count <= out_load ? count_on_load : count_on_hold;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    always_ff @(posedge clk) begin
      if (send_valid && skid_fill[e]) begin
        skid_data[e] <= send_data;
        skid_last[e] <= send_last;
      end
    end
  end

  assign skid_head_data = skid_read[0] ? skid_data[0] : skid_data[1];
  assign skid_head_last = skid_read[0] ? skid_last[0] : skid_last[1];

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= skid_count != 2'd0 || send_valid;
    end
  end

  // The last flag falls with the valid bit, so it is low whenever no beat is offered.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      out_last_q <= 1'b0;
    end else if (out_load) begin
      out_last_q <= skid_count != 2'd0 ? skid_head_last : send_valid && send_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (skid_count != 2'd0 || send_valid)) begin
      out_data_q <= skid_count != 2'd0 ? skid_head_data : send_data;
    end
  end

  // The credit of the word buffer leaves room for every beat in flight.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(skid_keep && !skid_take && skid_count == 2'd2)) else $error("output queue overflow");
    end
  end

  // WINDOW ACCOUNTING
  // The last beat is seen at the pins and comes back to the counters over a plain register.
  assign occupancy_next = occupancy + 7'(window_accepted) - 7'(window_sent_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_at_port <= 1'b0;
      window_sent_q <= 1'b0;
      occupancy <= '0;
      space_q <= 1'b0;
    end else begin
      sent_at_port <= out_drain && out_last_q;
      window_sent_q <= sent_at_port;
      occupancy <= occupancy_next;
      space_q <= occupancy_next < 7'(WINDOWS);
    end
  end

  assign window_done = window_done_q;
  assign space = space_q;
  assign window_sent = window_sent_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_last = out_last_q;

endmodule
