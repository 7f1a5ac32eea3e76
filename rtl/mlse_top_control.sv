// Core side of the control port with the register map and the table access.
module mlse_top_control (
  input  logic        clk,
  input  logic        rst_n,

  // HANDSHAKE
  input  logic        request,
  input  logic [11:2] bundle_addr,
  input  logic        bundle_write,
  input  logic [19:0] bundle_wdata,
  output logic        acknowledge,
  output logic [31:0] reply_data,

  // STATUS
  input  logic        loaded,
  input  logic        loading,
  input  logic        empty,
  input  logic [3:0]  loaded_set,
  input  logic        window_accepted,
  input  logic        window_sent,
  input  logic        frame_error,

  // CONTROL
  output logic        enable,
  output logic [9:0]  slot_enable,

  // TABLE ACCESS
  output logic        table_request,
  output logic        table_write,
  output logic [5:0]  table_word,
  output logic [2:0]  table_lane,
  output logic [19:0] table_wdata,
  input  logic        table_done,
  input  logic [19:0] table_rdata
);

  logic        request_sync;
  logic        acknowledge_q;
  logic        busy;
  logic        start;
  logic [11:2] access_addr;
  logic        access_write;
  logic [19:0] access_wdata;         // no register or entry keeps bits 31:20
  logic [31:0] reply_q;
  logic        table_request_q;
  logic        register_done;
  logic [31:0] register_value;
  logic        enable_q;
  logic [9:0]  slot_enable_q;
  logic [31:0] windows_in;
  logic [31:0] windows_out;
  logic [31:0] frame_errors;
  logic        frame_clear;

  mlse_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // HANDSHAKE
  // The bundle registers of the other domain hold still from the request until the acknowledge falls.
  assign start = request_sync && !acknowledge_q && !busy;
  assign register_done = busy && !access_addr[11];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      busy <= 1'b0;
      table_request_q <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        table_request_q <= bundle_addr[11];
      end else if (register_done || table_done) begin
        busy <= 1'b0;
        table_request_q <= 1'b0;
      end
      if (register_done || table_done) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= bundle_addr;
      access_write <= bundle_write;
      access_wdata <= bundle_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (register_done) begin
      reply_q <= register_value;
    end else if (table_done) begin
      reply_q <= {12'd0, table_rdata};
    end
  end

  // REGISTER MAP
  always_comb begin
    case (access_addr[4:2])
      3'd0: register_value = {31'd0, enable_q};
      3'd1: register_value = {22'd0, slot_enable_q};
      3'd2: register_value = {24'd0, loaded_set, 1'b0, empty, loading, loaded};
      3'd3: register_value = windows_in;
      3'd4: register_value = windows_out;
      3'd5: register_value = frame_errors;
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      slot_enable_q <= 10'h3ff;
    end else if (register_done && access_write) begin
      if (access_addr[4:2] == 3'd0) begin
        enable_q <= access_wdata[0];
      end
      if (access_addr[4:2] == 3'd1) begin
        slot_enable_q <= access_wdata[9:0];
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_in <= 32'd0;
    end else if (window_accepted) begin
      windows_in <= windows_in + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_out <= 32'd0;
    end else if (window_sent) begin
      windows_out <= windows_out + 32'd1;
    end
  end

  // A write to FRAME_ERR wins over a framing error in the same cycle, as the reset does.
  assign frame_clear = register_done && access_write && access_addr[4:2] == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors <= 32'd0;
    end else if (frame_clear) begin
      frame_errors <= 32'd0;
    end else if (frame_error) begin
      frame_errors <= frame_errors + 32'd1;
    end
  end

  assign acknowledge = acknowledge_q;
  assign reply_data = reply_q;
  assign enable = enable_q;
  assign slot_enable = slot_enable_q;
  assign table_request = table_request_q;
  assign table_write = access_write;
  assign table_word = {access_addr[10:7], access_addr[6:5]};
  assign table_lane = access_addr[4:2];
  assign table_wdata = access_wdata;

endmodule
