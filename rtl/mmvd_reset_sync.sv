// Reset synchronizer for assertion and release, three plain flip-flops
module mmvd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_rst,
  output logic core_rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // The stages carry no reset of their own: the raw reset is sampled as data, so that no flip-flop
  // of the core sees it asynchronously.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Ports stop one edge ahead of the logic behind them
  assign port_rst = !stage2;
  assign core_rst = !stage3;

endmodule
