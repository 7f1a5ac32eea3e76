package mlse_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_SLOT_EN   = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_WIN_IN    = 12'h00C;
  localparam logic [11:0] ADDR_WIN_OUT   = 12'h010;
  localparam logic [11:0] ADDR_FRAME_ERR = 12'h014;
  localparam logic [11:0] ADDR_STATUS_H  = 12'h018;
  localparam logic [11:0] ADDR_TABLE     = 12'h800;

  localparam logic [31:0] SLOT_EN_RESET = 32'h3FF;
  localparam int STATUS_LOADED  = 0;
  localparam int STATUS_LOADING = 1;
  localparam int STATUS_EMPTY   = 2;

  // AHB CODES
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  localparam int RESP_OKAY    = 0;
  localparam int RESP_ERROR   = 1;
  localparam int RESP_ABORTED = 2;

  // TEST CASES
  // Data sets 0 to 3 are the case files of parameter sets 0, 1, 2 and 15.
  localparam int CASE_SETS = 4;
  localparam int CASE_WINDOWS = 96;
  localparam int BEATS = 20;
  localparam int CHUNKS = 16;
  localparam int ENTRIES = 32;
  localparam int ROUND_CYCLES = 1600;
  localparam int REORDER_WINDOWS = 96;
  localparam int HCLK_PERIOD_PS = 2500;

  // One window of the stream. The results of a window are known when the
  // table set named by its tag holds the parameters of its own data set.
  typedef struct packed {
    logic [1:0] data_set;
    logic [6:0] window;
    logic [3:0] tag_set;
  } window_t;

  // Beats first_beat to last_beat of a window, with in_tag[4] set on the
  // beats of start_mask.
  typedef struct packed {
    window_t     window;
    logic [4:0]  first_beat;
    logic [4:0]  last_beat;
    logic [19:0] start_mask;
    logic [4:0]  pause_beat;    // idle cycles after this beat
    logic [11:0] pause_cycles;
  } stream_item_t;

  typedef struct packed {
    logic        other;        // transfer to another slave on the bus
    logic [1:0]  trans;
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [3:0]  other_waits;  // wait states the other slave inserts
  } ahb_request_t;

  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] rdata;
    logic [15:0] waits;
  } ahb_result_t;

  // RESULT COUNT
  int failures = 0;
  int checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 30)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures == 30)
      $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // RANDOM
  // A generator of its own keeps every run repeatable on RTL and netlists,
  // whatever the simulator does with $urandom.
  int unsigned random_state = 32'h2545F491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic window_t make_window(int data_set, int window, int tag_set);
    window_t value;
    value.data_set = 2'(data_set);
    value.window = 7'(window);
    value.tag_set = 4'(tag_set);
    return value;
  endfunction

  function automatic stream_item_t whole_window(window_t window);
    stream_item_t item;
    item = '0;
    item.window = window;
    item.last_beat = 5'(BEATS - 1);
    item.start_mask = 20'h1;
    return item;
  endfunction

  // CASE DATA
  // Bit 64, 16 or 20 marks a word that no file line filled.
  logic [64:0] case_samples [CASE_SETS * CASE_WINDOWS * BEATS];
  logic [16:0] case_results [CASE_SETS * CASE_WINDOWS * CHUNKS];
  logic [20:0] case_parameters [16 * ENTRIES];

  function automatic logic [63:0] sample_word(int set, int window, int beat);
    return case_samples[(set * CASE_WINDOWS + window) * BEATS + beat][63:0];
  endfunction

  function automatic logic [15:0] result_chunk(int set, int window, int chunk);
    return case_results[(set * CASE_WINDOWS + window) * CHUNKS + chunk][15:0];
  endfunction

  function automatic int case_file_set(int data_set);
    return data_set == 3 ? 15 : data_set;
  endfunction

  function automatic logic [19:0] parameter_entry(int data_set, int entry);
    return case_parameters[case_file_set(data_set) * ENTRIES + entry][19:0];
  endfunction

  // ADDRESSES
  function automatic logic [11:0] table_address(int set, int entry);
    return ADDR_TABLE + 12'(128 * set + 4 * entry);
  endfunction

endpackage
