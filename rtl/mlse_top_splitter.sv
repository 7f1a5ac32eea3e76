// Input stream splitter that frames windows, admits them and writes their beats to the tile buffers.
module mlse_top_splitter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,

  // INPUT STREAM
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic [4:0]          in_tag,

  // CONTROL AND PARAMETER SET
  input  logic                enable,
  input  logic                loaded,
  input  logic [3:0]          loaded_set,
  input  logic                loading,
  output logic                load_request,
  output logic [3:0]          load_set,
  output logic                empty,
  output logic                window_accepted,
  output logic                frame_error,

  // REORDER SPACE
  input  logic                reorder_space,

  // BUFFER WRITES
  output logic [7:0]          write_valid,
  output logic [1:0][7:0]     write_addr,     // one copy per side of the spine
  output logic [1:0][63:0]    write_data,
  output logic [7:0]          window_written,
  input  logic [7:0]          slot_freed,
  input  logic [7:0]          window_done
);

  localparam int BEATS = mlse_pkg::BEATS;
  localparam int TILES = mlse_pkg::TILES;
  localparam int BUF_WINDOWS = mlse_pkg::BUF_WINDOWS;
  localparam int DEPTH = 3;             // head and two skid entries
  localparam int COPIES = 2;

  // PORT REGISTERS
  logic        in_ready_q;
  logic        incoming;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [4:0]  beat_tag;

  // PORT FRAMING
  logic [4:0]  frame_position;          // position of the beat in the port register, else of the next one
  logic [4:0]  frame_position_next;
  logic        frame_first;             // frame_position is 0
  logic        frame_last;              // frame_position is BEATS - 1
  logic        frame_before_last;       // frame_position is BEATS - 2
  logic [7:0]  frame_tile_select;       // one-hot tile of that beat's window
  logic        pin_first;               // the beat now at the pins may be a first beat
  logic        pin_last;
  logic [7:0]  pin_tile_select;
  logic [7:0]  tile_space;
  logic        space_here;
  logic        space_after;
  logic        block_any;
  logic        block_incoming;
  logic        ready_any;
  logic        ready_tight;

  // HEAD QUEUE
  logic [DEPTH-1:0] fill_select;        // one-hot write pointer
  logic [DEPTH-1:0] read_select;        // one-hot read pointer
  logic [DEPTH-1:0] data_select;        // copy of the read pointer for the upper data bits
  logic [DEPTH-1:0] follow_select;      // one-hot, the entry after the head
  logic [4:0]  follow_tag;
  logic [63:0] queue_data [DEPTH];
  logic [4:0]  queue_tag [DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_kept;
  logic [2:0]  queue_next;
  logic [2:0]  queue_after;             // entries next cycle if the head leaves
  logic        head_valid;
  logic [63:0] head_data;
  logic [4:0]  head_tag;

  // WINDOW STATE
  logic [4:0]  position;                // position of the head beat in its window
  logic        expect_first;
  logic [2:0]  tile;
  logic [7:0]  address;
  logic [3:0]  write_slot [TILES];
  logic [3:0]  slots_used [TILES];
  logic [TILES-1:0] buffer_full;
  logic [4:0]  windows_in_flight [TILES];

  logic        start_beat;
  logic        set_match;
  logic        space;
  logic        admit;
  logic        drop;
  logic        head_leave;
  logic        write_beat;
  logic        last_beat;
  logic        first_waits;
  logic [7:0]  slot_base;
  logic [7:0]  beat_address;
  logic        all_idle;

  logic [7:0]  write_valid_q;
  logic [7:0]  write_addr_q [COPIES];
  logic [63:0] write_data_q [COPIES];
  logic [7:0]  window_written_q;
  logic        window_accepted_q;
  logic        frame_error_q;
  logic        empty_q;
  logic        reset_seen = 1'b0;

  // PORT REGISTERS
  // A beat at the pins passes one gate to its register. The framing works on the registered beat.
  assign incoming = in_valid && in_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready_q) begin
      beat_data <= in_data;
      beat_tag <= in_tag;
    end
  end

  // PORT FRAMING
  always_comb begin
    if (frame_position == 5'd0) begin
      frame_position_next = beat_tag[4] ? 5'd1 : 5'd0;
    end else if (frame_position == 5'(BEATS - 1)) begin
      frame_position_next = 5'd0;
    end else begin
      frame_position_next = frame_position + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_position <= 5'd0;
      frame_first <= 1'b1;
      frame_last <= 1'b0;
      frame_before_last <= 1'b0;
      frame_tile_select <= 8'd1;
    end else if (beat_valid) begin
      frame_position <= frame_position_next;
      frame_first <= frame_position_next == 5'd0;
      frame_last <= frame_position_next == 5'(BEATS - 1);
      frame_before_last <= frame_position_next == 5'(BEATS - 2);
      if (frame_last) begin
        frame_tile_select <= {frame_tile_select[6:0], frame_tile_select[7]};
      end
    end
  end

  // The space of each tile is registered once more. It is at most three cycles late, while the
  // next first beat at the pins comes at least 16 cycles after the admission that takes space.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_space <= 8'd0;
    end else begin
      tile_space <= ~buffer_full & {8{reorder_space}};
    end
  end

  assign pin_first = beat_valid ? frame_last || (frame_first && !beat_tag[4]) : frame_first;
  assign pin_last = beat_valid ? frame_before_last : frame_last;
  assign pin_tile_select = beat_valid && frame_last ? {frame_tile_select[6:0], frame_tile_select[7]} : frame_tile_select;
  assign space_here = |(tile_space & pin_tile_select);
  assign space_after = |(tile_space & {pin_tile_select[6:0], pin_tile_select[7]});

  // A first beat is let in only with space for its window. The tag of a beat taken at position 0
  // is not decoded yet, so the beat after it is held to the same check, which costs nothing after
  // a real first beat because that space stays free until the window is admitted.
  assign block_any = pin_first && !space_here;
  assign block_incoming = pin_last && !space_after;

  // PORT READY
  // in_ready is decided from registered state, and in_valid only picks between two outcomes. The
  // queue must take the beat in the port register and one more beat without any leaving. A
  // valid head that stays is a first beat that waits, which holds in_ready low, so the queue is
  // counted as if the head left and the admission decision enters at the last gate.
  assign queue_after = 3'(queue_count) + 3'(beat_valid) - 3'(head_valid);
  assign ready_any = enable && !block_any && queue_after < 3'd3 && (!head_valid || head_leave);
  assign ready_tight = queue_after == 3'd2 || block_incoming;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= ready_any && !(incoming && ready_tight);
    end
  end

  // HEAD QUEUE
  // The entries load from the port register at the write pointer alone, so the admission
  // decision reaches only the read pointer and the count.
  assign queue_kept = queue_count - 2'(head_leave);
  assign queue_next = 3'(queue_kept) + 3'(beat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      head_valid <= 1'b0;
      fill_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      data_select <= DEPTH'(1);
    end else begin
      queue_count <= 2'(queue_next);
      head_valid <= queue_next != 3'd0;
      if (beat_valid) begin
        fill_select <= {fill_select[DEPTH-2:0], fill_select[DEPTH-1]};
      end
      if (head_leave) begin
        read_select <= follow_select;
        data_select <= {data_select[DEPTH-2:0], data_select[DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_queue
    always_ff @(posedge clk) begin
      if (beat_valid && fill_select[e]) begin
        queue_data[e] <= beat_data;
        queue_tag[e] <= beat_tag;
      end
    end
  end

  // The head's tag is a register of its own, loaded ahead from the next entry or the port
  // register, so the head decode starts from flops. The data go through the read multiplexer.
  assign follow_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    head_data = '0;
    follow_tag = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_data[31:0] = head_data[31:0] | (queue_data[e][31:0] & {32{read_select[e]}});
      head_data[63:32] = head_data[63:32] | (queue_data[e][63:32] & {32{data_select[e]}});
      follow_tag = follow_tag | (queue_tag[e] & {5{follow_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (head_leave || !head_valid) begin
      head_tag <= (queue_count <= 2'd1) ? beat_tag : follow_tag;
    end
  end

  // CHECK QUALIFIER
  // The assertions judge only after a reset has acted, so this flag starts low and never falls.
  // It drives no logic, and synthesis removes it together with its start value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The port ready leaves room for every beat in flight, so a full queue never meets a beat.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (queue_next <= 3'(DEPTH)) else $error("input queue overflow");
    end
  end

  // HEAD DECODE
  assign start_beat = head_tag[4];
  assign set_match = loaded && !loading && head_tag[3:0] == loaded_set;
  assign space = !buffer_full[tile] && reorder_space;
  assign admit = head_valid && expect_first && start_beat && set_match && space;
  assign drop = expect_first && !start_beat;
  assign head_leave = head_valid && (!expect_first || !start_beat || admit);
  assign write_beat = head_valid && (!expect_first || admit);
  assign last_beat = write_beat && position == 5'(BEATS - 1);
  assign first_waits = head_valid && expect_first && start_beat && !admit;

  assign load_request = first_waits && !(loaded && head_tag[3:0] == loaded_set) && !loading && empty_q;
  assign load_set = head_tag[3:0];

  assign slot_base = {write_slot[tile], 4'b0000} + {2'b00, write_slot[tile], 2'b00};
  assign beat_address = expect_first ? slot_base : address;

  // WINDOW STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 5'd0;
      expect_first <= 1'b1;
      tile <= 3'd0;
    end else if (write_beat) begin
      position <= last_beat ? 5'd0 : position + 5'd1;
      expect_first <= last_beat;
      if (last_beat) begin
        tile <= tile + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      address <= beat_address + 8'd1;
    end
  end

  // BUFFER SLOTS PER TILE
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic admit_here;
    logic [3:0] used_next;
    logic [4:0] flight_next;

    assign admit_here = admit && tile == 3'(t);
    assign used_next = slots_used[t] + 4'(admit_here) - 4'(slot_freed[t]);
    assign flight_next = windows_in_flight[t] + 5'(admit_here) - 5'(window_done[t]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot[t] <= 4'd0;
      end else if (admit_here) begin
        write_slot[t] <= write_slot[t] == 4'(BUF_WINDOWS - 1) ? 4'd0 : write_slot[t] + 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slots_used[t] <= 4'd0;
        buffer_full[t] <= 1'b0;
      end else if (admit_here || slot_freed[t]) begin
        slots_used[t] <= used_next;
        buffer_full[t] <= used_next == 4'(BUF_WINDOWS);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        windows_in_flight[t] <= 5'd0;
      end else if (admit_here || window_done[t]) begin
        windows_in_flight[t] <= flight_next;
      end
    end
  end

  always_comb begin
    all_idle = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      all_idle = all_idle && windows_in_flight[t] == 5'd0;
    end
  end

  // BUFFER WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 8'd0;
      window_written_q <= 8'd0;
      window_accepted_q <= 1'b0;
      frame_error_q <= 1'b0;
      empty_q <= 1'b1;
    end else begin
      write_valid_q <= write_beat ? 8'(1) << tile : 8'd0;
      window_written_q <= last_beat ? 8'(1) << tile : 8'd0;
      window_accepted_q <= admit;
      frame_error_q <= beat_valid && (frame_first ? !beat_tag[4] : beat_tag[4]);
      empty_q <= all_idle;
    end
  end

  // The buffers stand along both edges of the spine, about 180 um long, so each edge has its
  // own copy of the write address and data. Synthesis keeps the copies because it keeps every
  // register.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge clk) begin
      if (write_beat && tile[1] == 1'(c)) begin
        write_addr_q[c] <= beat_address;
        write_data_q[c] <= head_data;
      end
    end

    assign write_addr[c] = write_addr_q[c];
    assign write_data[c] = write_data_q[c];
  end

  assign in_ready = in_ready_q;
  assign write_valid = write_valid_q;
  assign window_written = window_written_q;
  assign window_accepted = window_accepted_q;
  assign frame_error = frame_error_q;
  assign empty = empty_q;

endmodule
