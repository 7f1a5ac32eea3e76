module mlse_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mlse_tb_pkg::*;

  localparam int SLOTS = 10;
  localparam int STEPS = 160;
  localparam int CHUNK_EDGES = 11;   // ten ring stages and the output register

  // PORTS
  logic        clk = 0;
  logic        rst_n = 1;
  logic        smp_valid = 0;
  logic        smp_first = 0;
  logic [7:0]  smp_data = '0;
  logic [6:0]  smp_win = '0;
  logic        prm_valid = 0;
  logic [4:0]  prm_addr = '0;
  logic [19:0] prm_data = '0;
  logic        dec_valid;
  logic [15:0] dec_data;
  logic [10:0] dec_addr;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  mlse_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .smp_win   (smp_win),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_addr  (dec_addr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SETTINGS
  realtime clk_period = 0.68;
  string   test_name = "full";
  int      seed = 1;
  string   cases = "tests/cases";
  longint  watchdog_ns = 100000;

  // CASE DATA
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

  function automatic logic [7:0] sample(int data_set, int window, int step);
    logic [63:0] word;
    word = sample_word(data_set, window, step / 8);
    return word[8 * (step % 8) +: 8];
  endfunction

  // CLOCK AND WATCHDOG
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    random_seed(seed);
    fork
      forever begin
        #(clk_period / 2);
        clk = ~clk;
      end
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish();
      end
    join_none
  end

  longint cycle = 0;

  // SLOTS
  // A slot runs its own list of windows; the driver gives each slot its
  // sample in its turn of the ring.
  typedef struct packed {
    logic [3:0]  slot;
    logic [1:0]  data_set;
    logic [6:0]  window;
    logic [7:0]  stop;      // steps fed before the window is abandoned, 160 for all
    logic [15:0] delay;     // idle turns before the window starts
    logic [3:0]  strays;    // samples without smp_first after the window
  } job_t;

  job_t    jobs [$];       // in start order for each slot
  bit      active [SLOTS];
  job_t    running [SLOTS];
  int      step [SLOTS];
  int      wait_turns [SLOTS];
  int      stray_turns [SLOTS];
  int      stray_percent = 0;
  bit      feeding = 0;
  int      turn_slot = 0;

  // EXPECTED CHUNKS
  // Per reorder slot: the window, the next chunk, the last chunk that
  // must come and the cycle of its first sample.
  bit      expecting [128];
  int      expect_set [128];
  int      expect_window [128];
  int      next_chunk [128];
  int      last_chunk [128];
  longint  start_cycle [128];
  int      windows_started = 0;
  int      windows_done = 0;
  int      chunks_seen = 0;
  longint  ignore_until = 0;

  function automatic int free_id();
    int id;
    for (int tries = 0; tries < 1000; tries++) begin
      id = random_below(128);
      if (!expecting[id])
        return id;
    end
    fail("no free reorder slot number");
    return 0;
  endfunction

  function automatic bit all_idle();
    if (jobs.size() > 0)
      return 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (active[slot])
        return 0;
    return 1;
  endfunction

  function automatic int next_job(int slot);
    foreach (jobs[index])
      if (int'(jobs[index].slot) == slot)
        return index;
    return -1;
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    foreach (expecting[id])
      count += expecting[id];
    return count;
  endfunction

  // DRIVER
  initial begin
    int slot;
    int id;
    int index;
    foreach (active[index]) begin
      active[index] = 0;
      wait_turns[index] = 0;
      stray_turns[index] = 0;
    end
    foreach (expecting[index])
      expecting[index] = 0;
    forever begin
      @(negedge clk);
      smp_valid = 0;
      smp_first = 0;
      smp_data = 8'(random_next());
      smp_win = 7'(random_next());
      turn_slot = (turn_slot + 1) % SLOTS;
      slot = turn_slot;
      if (!feeding)
        continue;

      if (active[slot] && step[slot] == int'(running[slot].stop)) begin
        // No sample this turn: the window is abandoned
        active[slot] = 0;
        stray_turns[slot] = running[slot].strays;
        continue;
      end

      if (!active[slot] && stray_turns[slot] > 0) begin
        stray_turns[slot]--;
        smp_valid = 1;
        continue;
      end

      index = active[slot] ? -1 : next_job(slot);
      if (index >= 0) begin
        if (wait_turns[slot] == 0)
          wait_turns[slot] = int'(jobs[index].delay) + 1;
        wait_turns[slot]--;
        if (wait_turns[slot] == 0) begin
          running[slot] = jobs[index];
          jobs.delete(index);
          id = free_id();
          active[slot] = 1;
          step[slot] = 0;
          smp_first = 1;
          smp_win = 7'(id);
          expecting[id] = 1;
          expect_set[id] = running[slot].data_set;
          expect_window[id] = running[slot].window;
          next_chunk[id] = 0;
          if (running[slot].stop == STEPS)
            last_chunk[id] = CHUNKS - 1;
          else if (running[slot].stop < 47)
            last_chunk[id] = -1;
          else
            last_chunk[id] = (running[slot].stop - 47) / 8;
          start_cycle[id] = cycle;
          windows_started++;
        end
      end

      if (active[slot]) begin
        smp_valid = 1;
        smp_data = sample(running[slot].data_set, running[slot].window, step[slot]);
        step[slot]++;
        if (step[slot] == STEPS) begin
          active[slot] = 0;
          stray_turns[slot] = running[slot].strays;
        end
      end else if (random_chance(stray_percent))
        smp_valid = 1;
    end
  end

  // MONITOR
  // The cycle count advances in this block, so the checks always see the
  // number of the edge they judge. A chunk sampled here was loaded into the
  // output register at the edge before.
  int chunk_edges_low = 1000;
  int chunk_edges_high = -1;

  always @(posedge clk) begin
    int id;
    int chunk;
    int edges;
    longint taken;
    cycle++;
    if (!rst_n || cycle < ignore_until) begin
    end else if (dec_valid) begin
      id = int'(dec_addr[10:4]);
      chunk = int'(dec_addr[3:0]);
      chunks_seen++;
      if (!expecting[id])
        fail($sformatf("chunk %0d for reorder slot %0d, which holds no window", chunk, id));
      else if (chunk != next_chunk[id] || chunk > last_chunk[id])
        fail($sformatf("chunk %0d for reorder slot %0d, expected chunk %0d (last %0d)", chunk, id, next_chunk[id],
                       last_chunk[id]));
      else begin
        checks++;
        if (dec_data != result_chunk(expect_set[id], expect_window[id], chunk))
          fail($sformatf("set %0d window %0d chunk %0d: got %04h expected %04h", expect_set[id], expect_window[id],
                         chunk, dec_data, result_chunk(expect_set[id], expect_window[id], chunk)));
        // The input register takes the last sample of the chunk at edge taken
        taken = start_cycle[id] + 1 + SLOTS * (chunk == CHUNKS - 1 ? STEPS - 1 : 46 + 8 * chunk);
        edges = int'(cycle - 1 - taken);
        chunk_edges_low = edges < chunk_edges_low ? edges : chunk_edges_low;
        chunk_edges_high = edges > chunk_edges_high ? edges : chunk_edges_high;
        if (edges != CHUNK_EDGES)
          fail($sformatf("chunk %0d of reorder slot %0d loaded at edge %0d, %0d edges after its last sample, expected %0d",
                         chunk, id, cycle - 1, edges, CHUNK_EDGES));
        next_chunk[id]++;
        if (next_chunk[id] > last_chunk[id]) begin
          expecting[id] = 0;
          windows_done++;
        end
      end
    end
  end

  // Abandoned windows whose chunks have all come, or that had none to send
  always @(posedge clk)
    foreach (expecting[id])
      if (expecting[id] && last_chunk[id] < next_chunk[id]) begin
        expecting[id] = 0;
        windows_done++;
      end

  // OPERAND ISOLATION
  // The multiplier operand registers of a candidate must hold in every cycle
  // in which their slot or candidate is invalid: the stage 1 state parts that
  // feed the squares and the cursor products, and the stage 5 error
  // magnitudes that feed the error squares. These checks reach inside the
  // tile, which the flattened netlists of sign-off do not keep, so they are
  // built only with OPERAND_ISOLATION defined. An edge taken in reset is not
  // judged, because the ring's valid bits clear there while a stage may
  // still load the slot it held.
`ifdef OPERAND_ISOLATION
  localparam int SURVIVORS = mlse_pkg::M;
  localparam int LEVELS = mlse_pkg::LEVELS;
  localparam int HEAD_OPERANDS = 2 + 2 * LEVELS;

  logic [31:0] held_head [SURVIVORS][HEAD_OPERANDS];
  logic [31:0] held_magnitude [SURVIVORS][LEVELS];
  bit          isolation_armed = 0;
  bit          reset_at_edge = 1;
  int          empty_slot_cycles = 0;          // stage cycles judged with the slot invalid
  int          invalid_candidate_cycles = 0;   // survivor cycles judged with the slot valid
  int          isolation_failures = 0;

  function automatic logic [31:0] head_operand(int survivor, int index);
    case (index)
      0: return 32'(dut.u_head.narrow_re[survivor]);
      1: return 32'(dut.u_head.narrow_im[survivor]);
      default:
        if (index < 2 + LEVELS)
          return 32'(dut.u_head.operand_re[LEVELS * survivor + index - 2]);
        else
          return 32'(dut.u_head.operand_im[LEVELS * survivor + index - 2 - LEVELS]);
    endcase
  endfunction

  function automatic string head_operand_name(int survivor, int index);
    case (index)
      0: return $sformatf("dut.u_head.narrow_re[%0d]", survivor);
      1: return $sformatf("dut.u_head.narrow_im[%0d]", survivor);
      default:
        if (index < 2 + LEVELS)
          return $sformatf("dut.u_head.operand_re[%0d]", LEVELS * survivor + index - 2);
        else
          return $sformatf("dut.u_head.operand_im[%0d]", LEVELS * survivor + index - 2 - LEVELS);
    endcase
  endfunction

  function automatic void isolation_fail(string name, logic [31:0] held, logic [31:0] value, bit slot, bit survivor);
    isolation_failures++;
    if (isolation_failures <= 5)
      fail($sformatf("%s changed from %0h to %0h with slot valid %0b and survivor valid %0b", name, held, value, slot,
                     survivor));
  endfunction

  initial
    check($bits(dut.u_head.narrow_re[0]) <= 32 && $bits(dut.u_head.operand_re[0]) <= 32
          && $bits(dut.u_branch.error_magnitude[0]) <= 32, "operand registers wider than the copies held here");

  always @(posedge clk) begin
    logic [31:0] value;
    bit judge_head;
    bit judge_magnitude;
    for (int survivor = 0; survivor < SURVIVORS; survivor++) begin
      judge_head = isolation_armed && !reset_at_edge && !(dut.slot_valid[1] && dut.survivor_valid[1][survivor]);
      judge_magnitude = isolation_armed && !reset_at_edge && !(dut.slot_valid[5] && dut.survivor_valid[5][survivor]);
      invalid_candidate_cycles += int'(judge_head && dut.slot_valid[1]) + int'(judge_magnitude && dut.slot_valid[5]);

      for (int index = 0; index < HEAD_OPERANDS; index++) begin
        value = head_operand(survivor, index);
        if (judge_head && value !== held_head[survivor][index])
          isolation_fail(head_operand_name(survivor, index), held_head[survivor][index], value, dut.slot_valid[1],
                         dut.survivor_valid[1][survivor]);
        held_head[survivor][index] = value;
      end

      for (int level = 0; level < LEVELS; level++) begin
        value = 32'(dut.u_branch.error_magnitude[LEVELS * survivor + level]);
        if (judge_magnitude && value !== held_magnitude[survivor][level])
          isolation_fail($sformatf("dut.u_branch.error_magnitude[%0d]", LEVELS * survivor + level),
                         held_magnitude[survivor][level], value, dut.slot_valid[5], dut.survivor_valid[5][survivor]);
        held_magnitude[survivor][level] = value;
      end
    end
    if (isolation_armed && !reset_at_edge)
      empty_slot_cycles += int'(!dut.slot_valid[1]) + int'(!dut.slot_valid[5]);
    if (dut.reset)
      isolation_armed = 1;
    reset_at_edge = dut.reset;
  end

  function automatic void isolation_summary();
    $display("operand isolation: %0d stage cycles with an empty slot and %0d survivor cycles with an invalid candidate judged, %0d changes",
             empty_slot_cycles, invalid_candidate_cycles, isolation_failures);
    check(empty_slot_cycles > 0 && invalid_candidate_cycles > 0, "operand isolation judged no empty slot or no invalid candidate");
  endfunction
`endif

  // PARAMETERS
  int loads = 0;

  task automatic write_entry(int entry, logic [19:0] value);
    @(negedge clk);
    if (random_chance(20)) begin
      @(negedge clk);
    end
    prm_valid = 1;
    prm_addr = 5'(entry);
    prm_data = value;
    @(negedge clk);
    prm_valid = 0;
    prm_addr = 5'(random_next());
    prm_data = 20'(random_next());
  endtask

  // Entries go in random order. The start state is summed whenever F[k][0]
  // is written, so one of those entries, taken in turn, is first written
  // with a wrong value and rewritten last: the start state must then come
  // from the last write alone.
  task automatic load_parameters(int data_set);
    int order [$];
    int start_entry;
    start_entry = 4 * (1 + (seed + loads) % 5);
    loads++;
    for (int entry = 0; entry < ENTRIES; entry++)
      if (entry != start_entry)
        order.insert(random_below(order.size() + 1), entry);
    write_entry(start_entry, ~parameter_entry(data_set, start_entry));
    foreach (order[index])
      write_entry(order[index], parameter_entry(data_set, order[index]));
    write_entry(start_entry, parameter_entry(data_set, start_entry));
    repeat (2)
      @(negedge clk);
  endtask

  // RESET
  task automatic reset_tile(int length);
    @(negedge clk);
    rst_n = 0;
    feeding = 0;
    foreach (active[slot]) begin
      active[slot] = 0;
      stray_turns[slot] = 0;
      wait_turns[slot] = 0;
    end
    jobs.delete();
    foreach (expecting[id])
      expecting[id] = 0;
    ignore_until = cycle + length + 4;
    repeat (length)
      @(negedge clk);
    rst_n = 1;
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!all_idle() || outstanding() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d windows still expected after %0d cycles", outstanding(), limit));
        return;
      end
    end
    repeat (20)
      @(posedge clk);
  endtask

  // JOBS
  function automatic job_t job(int slot, int data_set, int window, int stop, int delay, int strays);
    job_t value;
    value.slot = 4'(slot);
    value.data_set = 2'(data_set);
    value.window = 7'(window);
    value.stop = 8'(stop);
    value.delay = 16'(delay);
    value.strays = 4'(strays);
    return value;
  endfunction

  // Every slot, windows back to back.
  task automatic full_ring(int data_set, int first, int per_slot);
    for (int slot = 0; slot < SLOTS; slot++)
      for (int index = 0; index < per_slot; index++)
        jobs.push_back(job(slot, data_set, (first + slot * per_slot + index) % CASE_WINDOWS, STEPS, 0, 0));
    feeding = 1;
  endtask

  // Random slots and starts, with abandoned windows, strays and samples
  // after the last step.
  task automatic sparse_ring(int data_set, int first, int count);
    int slot;
    int stop;
    for (int index = 0; index < count; index++) begin
      slot = random_below(SLOTS);
      stop = random_chance(15) ? random_range(1, STEPS - 1) : STEPS;
      jobs.push_back(job(slot, data_set, (first + index) % CASE_WINDOWS, stop, random_chance(50) ? random_range(1, 40) : 0,
                               random_chance(30) ? random_range(1, 3) : 0));
    end
    feeding = 1;
  endtask

  // RUN
  function automatic void finish();
    $display("windows %0d started, %0d done, %0d chunks", windows_started, windows_done, chunks_seen);
    $display("chunks loaded %0d to %0d edges after their last sample", chunk_edges_low, chunk_edges_high);
`ifdef OPERAND_ISOLATION
    isolation_summary();
`endif
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endfunction

  initial begin
    int data_set;
    longint start;
    #0.001;
    data_set = 0;
    void'($value$plusargs("set=%d", data_set));

    // Reset from the random start state
    repeat (random_range(1, 6))
      @(negedge clk);
    reset_tile(16);
    start = cycle;

    case (test_name)
      "full": begin
        load_parameters(data_set);
        full_ring(data_set, 0, 2);
        wait_drained(6000);
        load_parameters(3);
        full_ring(3, 20, 1);
        wait_drained(4000);
        check(windows_done == 30, $sformatf("%0d of 30 windows done", windows_done));
      end
      "sparse": begin
        load_parameters(data_set);
        stray_percent = 20;
        sparse_ring(data_set, 0, 24);
        wait_drained(12000);

        // A lone window after an idle time, in the first turn of its slot
        stray_percent = 0;
        repeat (300)
          @(negedge clk);
        jobs.push_back(job(random_below(SLOTS), data_set, 30, STEPS, 0, 0));
        wait_drained(3000);

        // Reset with windows running, then another set
        sparse_ring(data_set, 40, 12);
        repeat (random_range(300, 1200))
          @(negedge clk);
        reset_tile(random_range(12, 20));
        load_parameters((data_set + 1) % CASE_SETS);
        stray_percent = 20;
        full_ring((data_set + 1) % CASE_SETS, 50, 1);
        sparse_ring((data_set + 1) % CASE_SETS, 60, 8);
        wait_drained(8000);
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle - start);
    finish();
  end

endmodule
