// Model table storage, a 64x256 SRAM behind its own clock gate.
module mlse_top_table_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         access,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic ram_clk;

  mlse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
