// Detector top level with the eight tiles, sample buffers, reorder, model table and control port.
module mlse_top (
  input  logic        clk,
  input  logic        rst_n,

  // INPUT STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [4:0]  in_tag,

  // OUTPUT STREAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic [15:0] out_data,
  output logic        out_last,

  // CONTROL PORT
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

  // SCAN
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int TILES = mlse_pkg::TILES;

  // CORE RESET
  logic             reset_sync;
  logic             core_rst_n;
  logic             tile_rst_n;
  logic             core_in_reset;

  // SPLITTER AND FEEDERS
  logic             enable;
  logic [9:0]       slot_enable;
  logic [7:0]       write_valid;
  logic [1:0][7:0]  write_addr;
  logic [1:0][63:0] write_data;
  logic [7:0]       window_written;
  logic [7:0]       slot_freed;
  logic [7:0]       window_done;
  logic             window_accepted;
  logic             window_sent;
  logic             frame_error;
  logic             empty;
  logic             reorder_space;

  // PARAMETER SET
  logic             load_request;
  logic [3:0]       load_set;
  logic             loaded;
  logic [3:0]       loaded_set;
  logic             loading;
  logic             table_request;
  logic             table_write;
  logic [5:0]       table_word;
  logic [2:0]       table_lane;
  logic [19:0]      table_wdata;
  logic             table_done;
  logic [19:0]      table_rdata;
  logic             load_valid;
  logic [4:0]       load_addr;
  logic [19:0]      load_data;
  logic             prm_valid;
  logic [4:0]       prm_addr;
  logic [19:0]      prm_data;

  // HANDSHAKE
  logic             request;
  logic [11:2]      bundle_addr;
  logic             bundle_write;
  logic [19:0]      bundle_wdata;
  logic             acknowledge;
  logic [31:0]      reply_data;

  // TILE PORTS
  logic [TILES-1:0]       smp_valid;
  logic [TILES-1:0]       smp_first;
  logic [TILES-1:0][7:0]  smp_data;
  logic [TILES-1:0][6:0]  smp_win;
  logic [TILES-1:0]       dec_valid;
  logic [TILES-1:0][15:0] dec_data;
  logic [TILES-1:0][10:0] dec_addr;
  logic [TILES-1:0][7:0]  tile_scan;

  // CORE RESET
  mlse_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_sync)
  );

  // The tiles take their reset from a register of their own, which also eases the fan-out. The
  // stream port registers take the synchronizer output itself, so that in_ready and out_valid fall
  // at the first edge that sees the reset.
  always_ff @(posedge clk) begin
    core_rst_n <= reset_sync;
    tile_rst_n <= reset_sync;
    core_in_reset <= !reset_sync;
  end

  // INPUT STREAM
  mlse_top_splitter u_splitter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (reset_sync),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_tag          (in_tag),
    .enable          (enable),
    .loaded          (loaded),
    .loaded_set      (loaded_set),
    .loading         (loading),
    .load_request    (load_request),
    .load_set        (load_set),
    .empty           (empty),
    .window_accepted (window_accepted),
    .frame_error     (frame_error),
    .reorder_space   (reorder_space),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .window_written  (window_written),
    .slot_freed      (slot_freed),
    .window_done     (window_done)
  );

  // FEEDERS
  for (genvar t = 0; t < TILES; t++) begin : g_lane
    mlse_top_feeder #(
      .TILE (t)
    ) u_feeder (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .slot_enable    (slot_enable),
      .write_valid    (write_valid[t]),
      .write_addr     (write_addr[(t / 2) % 2]),   // west copy for T0, T1, T4 and T5
      .write_data     (write_data[(t / 2) % 2]),
      .window_written (window_written[t]),
      .slot_freed     (slot_freed[t]),
      .smp_valid      (smp_valid[t]),
      .smp_first      (smp_first[t]),
      .smp_data       (smp_data[t]),
      .smp_win        (smp_win[t])
    );
  end

  // TILES
  mlse_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[0]),
    .smp_first (smp_first[0]),
    .smp_data  (smp_data[0]),
    .smp_win   (smp_win[0]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[0]),
    .dec_data  (dec_data[0]),
    .dec_addr  (dec_addr[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:0]),
    .scan_out  (tile_scan[0])
  );

  mlse_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[1]),
    .smp_first (smp_first[1]),
    .smp_data  (smp_data[1]),
    .smp_win   (smp_win[1]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[1]),
    .dec_data  (dec_data[1]),
    .dec_addr  (dec_addr[1]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[0]),
    .scan_out  (tile_scan[1])
  );

  mlse_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[2]),
    .smp_first (smp_first[2]),
    .smp_data  (smp_data[2]),
    .smp_win   (smp_win[2]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[2]),
    .dec_data  (dec_data[2]),
    .dec_addr  (dec_addr[2]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[1]),
    .scan_out  (tile_scan[2])
  );

  mlse_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[3]),
    .smp_first (smp_first[3]),
    .smp_data  (smp_data[3]),
    .smp_win   (smp_win[3]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[3]),
    .dec_data  (dec_data[3]),
    .dec_addr  (dec_addr[3]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[2]),
    .scan_out  (tile_scan[3])
  );

  mlse_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[4]),
    .smp_first (smp_first[4]),
    .smp_data  (smp_data[4]),
    .smp_win   (smp_win[4]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[4]),
    .dec_data  (dec_data[4]),
    .dec_addr  (dec_addr[4]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[3]),
    .scan_out  (tile_scan[4])
  );

  mlse_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[5]),
    .smp_first (smp_first[5]),
    .smp_data  (smp_data[5]),
    .smp_win   (smp_win[5]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[5]),
    .dec_data  (dec_data[5]),
    .dec_addr  (dec_addr[5]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[4]),
    .scan_out  (tile_scan[5])
  );

  mlse_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[6]),
    .smp_first (smp_first[6]),
    .smp_data  (smp_data[6]),
    .smp_win   (smp_win[6]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[6]),
    .dec_data  (dec_data[6]),
    .dec_addr  (dec_addr[6]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[5]),
    .scan_out  (tile_scan[6])
  );

  mlse_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (tile_rst_n),
    .smp_valid (smp_valid[7]),
    .smp_first (smp_first[7]),
    .smp_data  (smp_data[7]),
    .smp_win   (smp_win[7]),
    .prm_valid (prm_valid),
    .prm_addr  (prm_addr),
    .prm_data  (prm_data),
    .dec_valid (dec_valid[7]),
    .dec_data  (dec_data[7]),
    .dec_addr  (dec_addr[7]),
    .scan_en   (scan_en),
    .scan_in   (tile_scan[6]),
    .scan_out  (tile_scan[7])
  );

  // REORDER
  mlse_top_reorder u_reorder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (reset_sync),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_addr        (dec_addr),
    .window_done     (window_done),
    .window_accepted (window_accepted),
    .space           (reorder_space),
    .window_sent     (window_sent),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_last        (out_last)
  );

  // MODEL TABLE
  mlse_top_loader u_loader (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .load_request  (load_request),
    .load_set      (load_set),
    .loaded        (loaded),
    .loaded_set    (loaded_set),
    .loading       (loading),
    .table_request (table_request),
    .table_write   (table_write),
    .table_word    (table_word),
    .table_lane    (table_lane),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_rdata   (table_rdata),
    .prm_valid     (load_valid),
    .prm_addr      (load_addr),
    .prm_data      (load_data)
  );

  // The broadcast bus crosses the die, so it takes one more register stage.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      prm_valid <= 1'b0;
    end else begin
      prm_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      prm_addr <= load_addr;
      prm_data <= load_data;
    end
  end

  // CONTROL
  mlse_top_control u_control (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .bundle_addr     (bundle_addr),
    .bundle_write    (bundle_write),
    .bundle_wdata    (bundle_wdata),
    .acknowledge     (acknowledge),
    .reply_data      (reply_data),
    .loaded          (loaded),
    .loading         (loading),
    .empty           (empty),
    .loaded_set      (loaded_set),
    .window_accepted (window_accepted),
    .window_sent     (window_sent),
    .frame_error     (frame_error),
    .enable          (enable),
    .slot_enable     (slot_enable),
    .table_request   (table_request),
    .table_write     (table_write),
    .table_word      (table_word),
    .table_lane      (table_lane),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_rdata     (table_rdata)
  );

  mlse_top_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .request       (request),
    .bundle_addr   (bundle_addr),
    .bundle_write  (bundle_write),
    .bundle_wdata  (bundle_wdata),
    .acknowledge   (acknowledge),
    .reply_data    (reply_data),
    .core_in_reset (core_in_reset)
  );

  // SCAN
  // Chain ends and the top's own flops are stitched after placement.
  assign scan_out = 9'd0;

endmodule
