// Decision chunk queue of one tile ahead of the reorder write arbiters.
module mlse_top_chunk_queue #(
  parameter int DEPTH = 20,
  parameter int WIDTH = 35,
  parameter int STAMP_W = 8,            // age stamp in the entry's top bits
  parameter int TILE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry,
  output logic [STAMP_W-1:0] next_stamp,
  output logic             head_change
);

  localparam int BODY = DEPTH - 1;
  localparam int PTR_W = $clog2(BODY);
  localparam int LOW_W = WIDTH / 2;

  // The head is a register of its own, so the arbiters start from flops and a pop only
  // enables the head load.
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] body [BODY];
  logic [PTR_W-1:0] write_ptr;
  logic [BODY-1:0]  read_select;        // one-hot read pointer
  logic [BODY-1:0]  data_select;        // copy of the read pointer for the low bits
  logic [PTR_W:0]   body_count;
  logic             body_empty;
  logic             head_load;
  logic             body_push;
  logic             body_pop;
  logic [WIDTH-1:0] head_next;
  logic [WIDTH-1:0] body_head;
  logic [BODY-1:0]  follow_select;      // one-hot, the entry after the body head
  logic [STAMP_W-1:0] follow_stamp;
  logic [STAMP_W-1:0] body_stamp;       // stamp of the body head
  logic             reset_seen = 1'b0;

  assign body_empty = body_count == '0;
  assign head_load = !head_valid_q || pop;
  assign body_pop = pop && !body_empty;
  assign body_push = push && !(head_load && body_empty);

  // HEAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= push || !body_empty;
    end
  end

  // A one-hot read pointer keeps the head multiplexer short. The pointer has two copies, each
  // driving half of the bits, because one copy drove too many gates for the cycle.
  always_comb begin
    body_head = '0;
    for (int e = 0; e < BODY; e++) begin
      body_head[WIDTH-1:LOW_W] = body_head[WIDTH-1:LOW_W] | (body[e][WIDTH-1:LOW_W] & {(WIDTH-LOW_W){read_select[e]}});
      body_head[LOW_W-1:0] = body_head[LOW_W-1:0] | (body[e][LOW_W-1:0] & {LOW_W{data_select[e]}});
    end
  end

  assign head_next = body_empty ? push_entry : body_head;
  assign head_change = head_load && (push || !body_empty);

  // NEXT STAMP
  // The arbiters compare the stamp of the entry that the head will take next. The body head's
  // stamp is kept in a register of its own, so the read multiplexer stays off that comparison.
  assign follow_select = {read_select[BODY-2:0], read_select[BODY-1]};

  always_comb begin
    follow_stamp = '0;
    for (int e = 0; e < BODY; e++) begin
      follow_stamp = follow_stamp | (body[e][WIDTH-1 -: STAMP_W] & {STAMP_W{follow_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (body_pop || body_empty) begin
      body_stamp <= (body_count <= (PTR_W+1)'(1)) ? push_entry[WIDTH-1 -: STAMP_W] : follow_stamp;
    end
  end

  assign next_stamp = body_empty ? push_entry[WIDTH-1 -: STAMP_W] : body_stamp;

  always_ff @(posedge clk) begin
    if (head_change) begin
      head_q <= head_next;
    end
  end

  // BODY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_select <= BODY'(1);
      data_select <= BODY'(1);
      body_count <= '0;
    end else begin
      if (body_push) begin
        write_ptr <= write_ptr == PTR_W'(BODY - 1) ? '0 : write_ptr + 1'b1;
      end
      if (body_pop) begin
        read_select <= {read_select[BODY-2:0], read_select[BODY-1]};
        data_select <= {data_select[BODY-2:0], data_select[BODY-1]};
      end
      if (body_push != body_pop) begin
        body_count <= body_push ? body_count + 1'b1 : body_count - 1'b1;
      end
    end
  end

  for (genvar e = 0; e < BODY; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (body_push && write_ptr == PTR_W'(e)) begin
        body[e] <= push_entry;
      end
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

  // The tiles have no back-pressure, so a push into a full queue would lose a chunk.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(body_push && !body_pop && body_count == (PTR_W+1)'(BODY))) else $error("chunk queue %0d overflow", TILE);
    end
  end

  assign head_valid = head_valid_q;
  assign head_entry = head_q;

endmodule
