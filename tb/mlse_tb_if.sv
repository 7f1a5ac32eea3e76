interface mlse_tb_if;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hresetn;

  // SAMPLE STREAM
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic [4:0]  in_tag;

  // DECISION STREAM
  logic        out_valid;
  logic        out_ready;
  logic [15:0] out_data;
  logic        out_last;

  // CONTROL PORT
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Another slave on the bus, which owns some data phases
  logic        other_phase;
  logic        other_ready;

endinterface
