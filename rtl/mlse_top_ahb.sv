// AHB-Lite slave on hclk with the request side of the handshake into the core clock.
module mlse_top_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // HANDSHAKE
  output logic        request,
  output logic [11:2] bundle_addr,
  output logic        bundle_write,
  output logic [19:0] bundle_wdata,
  input  logic        acknowledge,
  input  logic [31:0] reply_data,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    WAIT_LOW,
    WAIT_ACK
  } state_t;

  logic        rst_n;
  logic        acknowledge_sync;
  logic        core_reset_sync;
  state_t      state;
  state_t      state_next;
  logic        take;
  logic        bad_transfer;
  logic        core_target;
  logic        status_target;
  logic        unmapped;
  logic [11:2] access_addr;
  logic        access_write;
  logic        request_q;
  logic        raise;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        load_direct;
  logic        load_reply;

  // SYNCHRONIZERS
  mlse_sync u_reset_sync (
    .clk      (hclk),
    .async_in (hresetn),
    .sync_out (rst_n)
  );

  // Not reset, so the first request after a reset waits for the real acknowledge.
  mlse_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mlse_sync u_core_reset_sync (
    .clk      (hclk),
    .async_in (core_in_reset),
    .sync_out (core_reset_sync)
  );

  // ADDRESS PHASE DECODE
  assign take = hsel && hready && htrans[1] && (state == IDLE || state == ERROR_SECOND);
  assign bad_transfer = hsize != 3'd2 || haddr[1:0] != 2'd0;
  assign core_target = haddr[11] || haddr[10:2] <= 9'd5;
  assign status_target = haddr[11:2] == 10'd6;
  assign unmapped = !core_target && !status_target;

  // SEQUENCE
  always_comb begin
    state_next = state;
    raise = 1'b0;
    load_direct = 1'b0;
    load_reply = 1'b0;
    case (state)
      IDLE, ERROR_SECOND: begin
        state_next = IDLE;
        if (take) begin
          if (bad_transfer || unmapped || (core_target && core_reset_sync)) begin
            state_next = ERROR_FIRST;
          end else if (core_target) begin
            state_next = WAIT_LOW;
          end else begin
            load_direct = !hwrite;
          end
        end
      end
      WAIT_LOW: begin
        if (core_reset_sync) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_next = WAIT_ACK;
          raise = 1'b1;
        end
      end
      WAIT_ACK: begin
        if (acknowledge_sync) begin
          state_next = IDLE;
          load_reply = !access_write;
        end else if (core_reset_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      state <= state_next;
      if (raise) begin
        request_q <= 1'b1;
      end else if (state == WAIT_ACK && (acknowledge_sync || core_reset_sync)) begin
        request_q <= 1'b0;
      end
      hreadyout_q <= state_next == IDLE || state_next == ERROR_SECOND;
      hresp_q <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
    end
  end

  // PORT REGISTERS
  always_ff @(posedge hclk) begin
    if (take) begin
      access_addr <= haddr[11:2];
      access_write <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      hrdata_q <= '0;
    end else if (load_direct) begin
      hrdata_q <= {31'd0, status_target && core_reset_sync};
    end else if (load_reply) begin
      hrdata_q <= reply_data;
    end
  end

  // BUNDLED DATA
  // Loaded only when a request rises, so a reset in mid-access never changes what the core reads.
  always_ff @(posedge hclk) begin
    if (raise) begin
      bundle_addr <= access_addr;
      bundle_write <= access_write;
      bundle_wdata <= hwdata[19:0];
    end
  end

  assign request = request_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

endmodule
