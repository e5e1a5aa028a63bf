// 128x64 single-port bank with its clock gated by the access
module mmvd_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  mmvd_clock_gate u_cg (
    .clk(clk),
    .enable(ce),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  fakeram7_128x64 u_macro (
    .clk(gclk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
