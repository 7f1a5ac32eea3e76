// Model table with its loader, which broadcasts one parameter set to the tiles, and its control port access.
module mlse_top_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // SET LOAD
  input  logic        load_request,
  input  logic [3:0]  load_set,
  output logic        loaded,
  output logic [3:0]  loaded_set,
  output logic        loading,

  // CONTROL PORT ACCESS
  input  logic        table_request,
  input  logic        table_write,
  input  logic [5:0]  table_word,
  input  logic [2:0]  table_lane,
  input  logic [19:0] table_wdata,
  output logic        table_done,
  output logic [19:0] table_rdata,

  // PARAMETER BROADCAST
  output logic        prm_valid,
  output logic [4:0]  prm_addr,
  output logic [19:0] prm_data
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD_READ,
    LOAD_CAPTURE,
    LOAD_SEND,
    TABLE_READ,
    TABLE_CAPTURE,
    TABLE_WRITE,
    TABLE_REPLY
  } state_t;

  state_t       state;
  logic [1:0]   part;                   // word of the set being sent
  logic [2:0]   entry;                  // entry of that word being sent
  logic         loaded_q;
  logic [3:0]   loaded_set_q;
  logic         loading_q;
  logic         table_done_q;
  logic [19:0]  table_rdata_q;
  logic [159:0] word_data;              // bits 19:0 of the eight entries of one word
  logic         ram_access;
  logic         ram_write;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;
  logic [255:0] ram_rdata;
  logic         prm_valid_q;
  logic [4:0]   prm_addr_q;
  logic [19:0]  prm_data_q;

  // TABLE STORAGE
  assign ram_access = state == LOAD_READ || state == TABLE_READ || state == TABLE_WRITE;
  assign ram_write = state == TABLE_WRITE;
  assign ram_addr = state == LOAD_READ ? {loaded_set_q, part} : table_word;

  // Bits 31:20 of every entry are written as zero, so a merge needs only bits 19:0 of the old word.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      ram_wdata[32*e +: 32] = {12'd0, word_data[20*e +: 20]};
    end
  end

  mlse_top_table_ram u_table (
    .clk     (clk),
    .scan_en (scan_en),
    .access  (ram_access),
    .write   (ram_write),
    .addr    (ram_addr),
    .wdata   (ram_wdata),
    .rdata   (ram_rdata)
  );

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      part <= 2'd0;
      entry <= 3'd0;
      loaded_q <= 1'b0;
      loaded_set_q <= 4'd0;
      loading_q <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      table_done_q <= 1'b0;
      case (state)
        IDLE: begin
          if (load_request) begin
            state <= LOAD_READ;
            loaded_q <= 1'b0;
            loaded_set_q <= load_set;
            loading_q <= 1'b1;
            part <= 2'd0;
          end else if (table_request && !table_done_q) begin
            state <= TABLE_READ;
          end
        end
        LOAD_READ: begin
          state <= LOAD_CAPTURE;
        end
        LOAD_CAPTURE: begin
          state <= LOAD_SEND;
          entry <= 3'd0;
        end
        LOAD_SEND: begin
          entry <= entry + 3'd1;
          if (entry == 3'd7) begin
            part <= part + 2'd1;
            if (part == 2'd3) begin
              state <= IDLE;
              loaded_q <= 1'b1;
              loading_q <= 1'b0;
            end else begin
              state <= LOAD_READ;
            end
          end
        end
        TABLE_READ: begin
          state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          state <= table_write ? TABLE_WRITE : TABLE_REPLY;
        end
        TABLE_WRITE: begin
          state <= TABLE_REPLY;
          if (table_word[5:2] == loaded_set_q) begin
            loaded_q <= 1'b0;
          end
        end
        TABLE_REPLY: begin
          state <= IDLE;
          table_done_q <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // WORD REGISTER
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic merge;

    assign merge = state == TABLE_CAPTURE && table_write && table_lane == 3'(e);

    always_ff @(posedge clk) begin
      if (state == LOAD_CAPTURE || state == TABLE_CAPTURE) begin
        word_data[20*e +: 20] <= merge ? table_wdata : ram_rdata[32*e +: 20];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == TABLE_REPLY) begin
      table_rdata_q <= word_data[20*table_lane +: 20];
    end
  end

  // BROADCAST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prm_valid_q <= 1'b0;
    end else begin
      prm_valid_q <= state == LOAD_SEND;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_SEND) begin
      prm_addr_q <= {part, entry};
      prm_data_q <= word_data[20*entry +: 20];
    end
  end

  assign loaded = loaded_q;
  assign loaded_set = loaded_set_q;
  assign loading = loading_q;
  assign table_done = table_done_q;
  assign table_rdata = table_rdata_q;
  assign prm_valid = prm_valid_q;
  assign prm_addr = prm_addr_q;
  assign prm_data = prm_data_q;

endmodule
