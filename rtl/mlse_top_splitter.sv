// Input stream splitter that frames windows, admits them and writes their beats to the tile buffers.
module mlse_top_splitter (
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [4:0]  in_tag,

  // CONTROL AND PARAMETER SET
  input  logic        enable,
  input  logic        loaded,
  input  logic [3:0]  loaded_set,
  input  logic        loading,
  output logic        load_request,
  output logic [3:0]  load_set,
  output logic        empty,
  output logic        window_accepted,
  output logic        frame_error,

  // REORDER SPACE
  input  logic        reorder_space,

  // BUFFER WRITES
  output logic [7:0]  write_valid,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic [7:0]  window_written,
  input  logic [7:0]  slot_freed,
  input  logic [7:0]  window_done
);

  localparam int BEATS = mlse_pkg::BEATS;
  localparam int TILES = mlse_pkg::TILES;
  localparam int BUF_WINDOWS = mlse_pkg::BUF_WINDOWS;

  logic        in_ready_q;
  logic        incoming;

  logic        head_valid;
  logic [63:0] head_data;
  logic [4:0]  head_tag;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [4:0]  skid_tag;
  logic        head_free;
  logic        head_load;
  logic        skid_load;
  logic        head_valid_next;
  logic        skid_valid_next;
  logic        head_worst;
  logic        skid_worst;

  logic [4:0]  port_position;           // position of the next beat at the port
  logic [4:0]  port_position_next;
  logic [2:0]  port_tile;               // tile of the next window at the port
  logic [2:0]  port_tile_next;
  logic        port_space;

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
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [7:0]  window_written_q;
  logic        window_accepted_q;
  logic        frame_error_q;
  logic        empty_q;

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

  // SKID CONTROL
  assign incoming = in_valid && in_ready_q;
  assign head_free = !head_valid || head_leave;
  assign head_load = head_free && (skid_valid || in_ready_q);
  assign skid_load = in_ready_q && (skid_valid ? head_free : !head_free);
  assign head_valid_next = head_free ? (skid_valid || incoming) : 1'b1;
  assign skid_valid_next = head_free ? (skid_valid && incoming) : (skid_valid || incoming);

  // The skid check assumes that a beat arrives whenever in_ready is high.
  assign head_worst = head_free ? (skid_valid || in_ready_q) : 1'b1;
  assign skid_worst = head_free ? (skid_valid && in_ready_q) : (skid_valid || in_ready_q);

  // PORT FRAMING
  always_comb begin
    port_position_next = port_position;
    port_tile_next = port_tile;
    if (incoming) begin
      if (port_position == 5'd0) begin
        port_position_next = in_tag[4] ? 5'd1 : 5'd0;
      end else if (port_position == 5'(BEATS - 1)) begin
        port_position_next = 5'd0;
        port_tile_next = port_tile + 3'd1;
      end else begin
        port_position_next = port_position + 5'd1;
      end
    end
  end

  assign port_space = !buffer_full[port_tile_next] && reorder_space;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready_q <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_position <= 5'd0;
      port_tile <= 3'd0;
    end else begin
      in_ready_q <= enable && !(head_worst && skid_worst) && !first_waits && !(port_position_next == 5'd0 && !port_space);
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      port_position <= port_position_next;
      port_tile <= port_tile_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= skid_valid ? skid_data : in_data;
      head_tag <= skid_valid ? skid_tag : in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
      skid_tag <= in_tag;
    end
  end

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
      frame_error_q <= head_valid && (drop || (!expect_first && start_beat));
      empty_q <= all_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      write_addr_q <= beat_address;
      write_data_q <= head_data;
    end
  end

  assign in_ready = in_ready_q;
  assign write_valid = write_valid_q;
  assign write_addr = write_addr_q;
  assign write_data = write_data_q;
  assign window_written = window_written_q;
  assign window_accepted = window_accepted_q;
  assign frame_error = frame_error_q;
  assign empty = empty_q;

endmodule
