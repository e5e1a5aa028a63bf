// Input stage of the original-row port
module mmvd_org_in (
  input  logic         clk,
  input  logic         port_rst,
  input  logic         core_rst,
  input  logic         enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data
);

  mmvd_skid #(
    .WIDTH(160)
  ) u_skid (
    .clk(clk),
    .port_rst(port_rst),
    .core_rst(core_rst),
    .enable(enable),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
