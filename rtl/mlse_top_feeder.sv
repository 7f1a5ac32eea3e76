// Sample feeder of one tile, which reads its buffer and presents one sample a cycle in ring slot order.
module mlse_top_feeder #(
  parameter int TILE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  slot_enable,

  // BUFFER WRITES
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        window_written,
  output logic        slot_freed,

  // SAMPLES
  output logic        smp_valid,
  output logic        smp_first,
  output logic [7:0]  smp_data,
  output logic [6:0]  smp_win
);

  localparam int SLOTS = mlse_pkg::SLOTS;
  localparam int BEATS = mlse_pkg::BEATS;
  localparam int BUF_WINDOWS = mlse_pkg::BUF_WINDOWS;

  // RING POSITION
  logic [SLOTS-1:0] turn;               // one-hot, slot now entering the ring

  // BLOCK SLOT STATE
  logic [SLOTS-1:0] active;
  logic [SLOTS-1:0] armed;              // current word is word 0 of a window not yet started
  // Packed, because each slot's entry loads on the slot's own gated clock, and an unpacked
  // array written from several clocks is read as a multi-clock memory by equivalence tools.
  logic [SLOTS-1:0][2:0] sample;        // next sample of the current word
  logic [SLOTS-1:0][4:0] word;          // current word of the running window
  logic [SLOTS-1:0][4:0] fetch;         // next word to read
  logic [SLOTS-1:0][3:0] buffer_slot;
  logic [SLOTS-1:0] next_valid;
  logic [SLOTS-1:0] in_flight;
  logic [63:0]      current_word [SLOTS];
  logic [63:0]      next_word [SLOTS];

  // WINDOW ASSIGNMENT
  logic [3:0]       written_count;
  logic [3:0]       assign_buffer_slot;
  logic [SLOTS-1:0] slot_enable_q;
  logic             choice_event;
  logic             choice_clk;
  logic [SLOTS-1:0] last_slot;          // one-hot
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] enabled_after;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] candidate_q;
  logic             assign_hold;
  logic [SLOTS-1:0] assignable;
  logic             assign_go;

  // READ PIPELINE
  logic [SLOTS-1:0] request;
  logic [3:0]       urgency [SLOTS];    // turns left before the next word is needed
  logic [8:0]       level_present;
  logic [3:0]       level_min;
  logic [3:0]       level_min_q;
  logic [SLOTS-1:0] earliest;
  logic [SLOTS-1:0] earliest_q;
  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] eligible_after;
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] pick_q;
  logic             search_event;
  logic             search_clk;
  logic             pick_live;
  logic [SLOTS-1:0] fetching;           // words of an assigned window left to read
  logic             grant_valid;
  logic [SLOTS-1:0] grant_slot;         // one-hot
  logic [3:0]       grant_buffer_slot;
  logic [4:0]       grant_fetch;
  logic             grant_take;
  logic             read_valid;
  logic [SLOTS-1:0] read_slot;
  logic [7:0]       read_addr;
  logic             read_last;
  logic             read_go;
  logic             read_load;
  logic             return_valid;
  logic [SLOTS-1:0] return_slot;
  logic [63:0]      read_data;
  logic             slot_freed_q;
  logic [7:0]       grant_base;

  // SAMPLE OUTPUT
  logic [SLOTS-1:0] turn_next;
  logic [2:0]       upcoming_sample;
  logic             upcoming_refill;
  logic [7:0]       byte_select;        // one-hot, byte that the slot at its turn presents
  logic             present;
  logic [7:0]       present_data;
  logic             present_first;
  logic [2:0]       present_sample;     // checked against the byte select only
  logic [3:0]       present_buffer_slot;
  logic             smp_valid_q;
  logic             smp_first_q;
  logic [7:0]       smp_data_q;
  logic [6:0]       smp_win_q;
  logic [1:0]       reach_valid;
  logic             reach_first [2];
  logic [7:0]       reach_data [2];
  logic [6:0]       reach_win [2];
  logic             reset_seen = 1'b0;

  // CHECK QUALIFIER
  // The assertions judge only after a reset has acted, so this flag starts low and never falls.
  // It drives no logic, and synthesis removes it together with its start value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // RING COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= SLOTS'(1);
    end else begin
      turn <= {turn[SLOTS-2:0], turn[SLOTS-1]};
    end
  end

  // NEXT ENABLED SLOT AFTER THE LAST ASSIGNED ONE
  // The lowest enabled slot above the last one, else the lowest enabled slot.
  assign after_last = ~(last_slot | (last_slot - 1'b1));
  assign enabled_after = slot_enable_q & after_last;
  assign candidate = enabled_after != '0 ? enabled_after & (~enabled_after + 1'b1) : slot_enable_q & (~slot_enable_q + 1'b1);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      assignable[s] = !fetching[s] && !next_valid[s] && !in_flight[s] && !armed[s];
    end
  end

  // The candidate is registered, so an assignment blocks the next cycle until it is recomputed.
  assign assign_go = written_count != 4'd0 && |(candidate_q & assignable) && !assign_hold;

  // CHOICE CLOCK GATE
  // The copy of SLOT_EN and the registered candidate change only when their inputs differ.
  assign choice_event = !rst_n || slot_enable != slot_enable_q || candidate != candidate_q;

  mlse_clock_gate u_choice_clock_gate (
    .clk         (clk),
    .enable      (choice_event),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (!rst_n) begin
      slot_enable_q <= '0;
      candidate_q <= '0;
    end else begin
      slot_enable_q <= slot_enable;
      candidate_q <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_count <= 4'd0;
      assign_buffer_slot <= 4'd0;
      last_slot <= SLOTS'(1) << (SLOTS - 1);
      assign_hold <= 1'b0;
    end else begin
      written_count <= written_count + 4'(window_written) - 4'(assign_go);
      assign_hold <= assign_go;
      if (assign_go) begin
        assign_buffer_slot <= assign_buffer_slot == 4'(BUF_WINDOWS - 1) ? 4'd0 : assign_buffer_slot + 4'd1;
        last_slot <= candidate_q;
      end
    end
  end

  // EARLIEST DEADLINE FIRST
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      request[s] = fetching[s] && !next_valid[s] && !in_flight[s];
      if (active[s]) begin
        urgency[s] = 4'd8 - 4'(sample[s]);
      end else if (armed[s]) begin
        urgency[s] = 4'd8;
      end else begin
        urgency[s] = 4'd0;
      end
    end
  end

  always_comb begin
    level_present = 9'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (request[s]) begin
        level_present[urgency[s]] = 1'b1;
      end
    end
  end

  always_comb begin
    level_min = 4'd0;
    for (int v = 8; v >= 0; v--) begin
      if (level_present[v]) begin
        level_min = 4'(v);
      end
    end
  end

  // SEARCH CLOCK GATE
  // With no slot asking for a word the search registers settle at zero, and then take no clock.
  assign search_event = !rst_n || (|request) || (|earliest_q) || (|pick_q) || level_min_q != 4'd0;

  mlse_clock_gate u_search_clock_gate (
    .clk         (clk),
    .enable      (search_event),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  // The least urgency is registered, so a slot whose urgency moved meanwhile waits a cycle.
  // Its reset keeps an unknown start value from holding the search gate open.
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      level_min_q <= 4'd0;
    end else begin
      level_min_q <= level_min;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      earliest[s] = request[s] && urgency[s] == level_min_q;
    end
  end

  // The search runs over several cycles to keep it off the enables: the least urgency, the
  // slots that have it, then the one whose turn comes first, and a slot served meanwhile drops out.
  always_ff @(posedge search_clk) begin
    if (!rst_n) begin
      earliest_q <= '0;
      pick_q <= '0;
    end else begin
      earliest_q <= earliest;
      pick_q <= pick;
    end
  end

  assign eligible = earliest_q & request;
  assign eligible_after = eligible & ~(turn | (turn - 1'b1));
  assign pick = eligible_after != '0 ? eligible_after & (~eligible_after + 1'b1) : eligible & (~eligible + 1'b1);

  assign pick_live = |(pick_q & request);

  // READ PIPELINE
  assign read_go = read_valid && !write_valid;
  assign read_load = grant_valid && (!read_valid || read_go);
  assign grant_take = pick_live && (!grant_valid || read_load);

  always_comb begin
    grant_buffer_slot = '0;
    grant_fetch = '0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_buffer_slot = grant_buffer_slot | (buffer_slot[s] & {4{grant_slot[s]}});
      grant_fetch = grant_fetch | (fetch[s] & {5{grant_slot[s]}});
    end
  end

  assign grant_base = {grant_buffer_slot, 4'b0000} + {2'b00, grant_buffer_slot, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      read_valid <= 1'b0;
      return_valid <= 1'b0;
      slot_freed_q <= 1'b0;
    end else begin
      grant_valid <= grant_take || (grant_valid && !read_load);
      read_valid <= read_load || (read_valid && !read_go);
      return_valid <= read_go;
      slot_freed_q <= read_go && read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      grant_slot <= pick_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_slot <= grant_slot;
      read_addr <= grant_base + 8'(grant_fetch);
      read_last <= grant_fetch == 5'(BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      return_slot <= read_slot;
    end
  end

  mlse_top_sample_buffer u_buffer (
    .clk     (clk),
    .scan_en (scan_en),
    .access  (write_valid || read_go),
    .write   (write_valid),
    .addr    (write_valid ? write_addr : read_addr),
    .wdata   (write_data),
    .rdata   (read_data)
  );

  // BLOCK SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic wrap;
    logic refill;
    logic start;
    logic fill;
    logic slot_event;
    logic slot_clk;

    assign wrap = turn[s] && active[s] && sample[s] == 3'd7;
    assign start = turn[s] && armed[s];
    assign refill = next_valid[s] && (wrap || (!active[s] && !armed[s]));
    assign fill = return_valid && return_slot[s];

    // SLOT CLOCK GATE
    // The slot's state loads only in cycles where one of its registers can change, so an empty
    // slot takes no clock. Its turn counts while its window runs, whatever SLOT_EN holds.
    assign slot_event = !rst_n || start || (turn[s] && active[s]) || refill || fill || (grant_take && pick_q[s])
                        || (assign_go && candidate_q[s]) || (read_load && grant_slot[s]);

    mlse_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_event),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        active[s] <= 1'b0;
        armed[s] <= 1'b0;
      end else begin
        if (start) begin
          active[s] <= 1'b1;
        end else if (wrap && word[s] == 5'(BEATS - 1)) begin
          active[s] <= 1'b0;
        end
        if (start) begin
          armed[s] <= 1'b0;
        end else if (refill && (!active[s] || word[s] == 5'(BEATS - 1))) begin
          armed[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge slot_clk) begin
      if (start || (turn[s] && active[s]) || refill) begin
        if (start) begin
          sample[s] <= 3'd1;
          word[s] <= 5'd0;
        end else if (turn[s] && active[s]) begin
          sample[s] <= sample[s] + 3'd1;
          if (wrap) begin
            word[s] <= word[s] + 5'd1;
          end
        end else begin
          sample[s] <= 3'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (refill) begin
        current_word[s] <= next_word[s];
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        next_word[s] <= read_data;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        next_valid[s] <= 1'b0;
        in_flight[s] <= 1'b0;
      end else begin
        if (fill) begin
          next_valid[s] <= 1'b1;
        end else if (refill) begin
          next_valid[s] <= 1'b0;
        end
        if (grant_take && pick_q[s]) begin
          in_flight[s] <= 1'b1;
        end else if (fill) begin
          in_flight[s] <= 1'b0;
        end
      end
    end

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        fetching[s] <= 1'b0;
      end else if (assign_go && candidate_q[s]) begin
        fetching[s] <= 1'b1;
      end else if (grant_take && pick_q[s] && fetch[s] == 5'(BEATS - 1)) begin
        fetching[s] <= 1'b0;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (assign_go && candidate_q[s]) begin
        fetch[s] <= 5'd0;
      end else if (read_load && grant_slot[s]) begin
        fetch[s] <= fetch[s] + 5'd1;
      end
    end

    always_ff @(posedge slot_clk) begin
      if (assign_go && candidate_q[s]) begin
        buffer_slot[s] <= assign_buffer_slot;
      end
    end

    // A word that is not in by the time the current one runs out would corrupt the window.
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && wrap && word[s] != 5'(BEATS - 1)) begin
        assert (next_valid[s]) else $error("feeder %0d slot %0d: next word missing", TILE, s);
      end
    end
  end

  // BYTE SELECT
  // The byte that a slot presents is decoded a cycle ahead, from the slot whose turn comes next.
  // Only its turn moves the sample count, apart from a refill outside the turn, which sets it to 0.
  assign turn_next = {turn[SLOTS-2:0], turn[SLOTS-1]};

  always_comb begin
    upcoming_sample = 3'd0;
    upcoming_refill = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      upcoming_sample = upcoming_sample | (sample[s] & {3{turn_next[s]}});
      upcoming_refill = upcoming_refill | (turn_next[s] & next_valid[s] & !active[s] & !armed[s]);
    end
  end

  always_ff @(posedge clk) begin
    byte_select <= upcoming_refill ? 8'd1 : 8'd1 << upcoming_sample;
  end

  // SAMPLE SELECT
  // turn is one-hot, so the slots are merged by AND-OR rather than by a chain of priority muxes.
  always_comb begin
    present = 1'b0;
    present_first = 1'b0;
    present_sample = 3'd0;
    present_data = 8'd0;
    present_buffer_slot = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      present = present | (turn[s] & (active[s] | armed[s]));
      present_first = present_first | (turn[s] & armed[s]);
      present_sample = present_sample | (sample[s] & {3{turn[s]}});
      for (int b = 0; b < 8; b++) begin
        present_data = present_data | (current_word[s][8*b +: 8] & {8{turn[s] & byte_select[b]}});
      end
      present_buffer_slot = present_buffer_slot | (buffer_slot[s] & {4{turn[s]}});
    end
  end

  // The decode ahead must agree with the sample count of the slot at its turn.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && present) begin
      assert (byte_select == 8'd1 << present_sample) else $error("feeder %0d: byte select does not follow the sample count", TILE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid_q <= 1'b0;
    end else begin
      smp_valid_q <= present;
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      smp_first_q <= present_first;
      smp_data_q <= present_data;
      smp_win_q <= {present_buffer_slot, 3'(TILE)};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(window_written && written_count == 4'(BUF_WINDOWS) && !assign_go)) else $error("feeder %0d: written count overflow", TILE);
    end
  end

  // TILE REACH
  // The tile pins stand up to 300 um from the select logic, so the samples cross on two plain
  // register stages. Every sample of a tile is two cycles later, which the tile does not see
  // because its ring keeps no slot identity. The stages have no enable, so that each bit is a
  // net of two pins that the placer spreads along the way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_valid <= 2'b00;
    end else begin
      reach_valid <= {reach_valid[0], smp_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    reach_first[0] <= smp_first_q;
    reach_data[0] <= smp_data_q;
    reach_win[0] <= smp_win_q;
    reach_first[1] <= reach_first[0];
    reach_data[1] <= reach_data[0];
    reach_win[1] <= reach_win[0];
  end

  assign slot_freed = slot_freed_q;
  assign smp_valid = reach_valid[1];
  assign smp_first = reach_first[1];
  assign smp_data = reach_data[1];
  assign smp_win = reach_win[1];

endmodule
