// Revision C0 against B0's RTL in lockstep, bound into C0's mmvd_top

package mmvd_lockstep_pkg;
  int checkers = 0;
  longint compares = 0;
endpackage

// B0's RTL, renamed with the prefix b0_, runs on C0's input ports. At every rising and falling edge
// of clk and ring_clk, the outputs held up to that edge are compared, four-state, so an X on one side
// only is a difference. The first difference ends the run. Clk cycle N is the one after rising clk
// edge N, as the bench counts it.
module mmvd_lockstep (
  input logic         clk,
  input logic         rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         desc_valid,
  input logic         desc_ready,
  input logic [255:0] desc_data,
  input logic         fill_valid,
  input logic         fill_ready,
  input logic [255:0] fill_data,
  input logic         org_valid,
  input logic         org_ready,
  input logic [159:0] org_data,
  input logic         res_valid,
  input logic         res_ready,
  input logic [63:0]  res_data,
  input logic         ring_sdi,
  input logic         ring_shift,
  input logic         ring_update,
  input logic         ring_sdo,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);
  import mmvd_lockstep_pkg::*;

  // B0's outputs
  logic        b0_desc_ready;
  logic        b0_fill_ready;
  logic        b0_org_ready;
  logic        b0_res_valid;
  logic [63:0] b0_res_data;
  logic        b0_ring_sdo;
  logic [15:0] b0_scan_out;

  b0_mmvd_top u_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(b0_desc_ready),
    .desc_data(desc_data),
    .fill_valid(fill_valid),
    .fill_ready(b0_fill_ready),
    .fill_data(fill_data),
    .org_valid(org_valid),
    .org_ready(b0_org_ready),
    .org_data(org_data),
    .res_valid(b0_res_valid),
    .res_ready(res_ready),
    .res_data(b0_res_data),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(b0_ring_sdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(b0_scan_out)
  );

  longint clk_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    checkers = checkers + 1;
    $display("lockstep: %m compares every output with B0's RTL at each edge of clk and ring_clk");
  end

  task automatic compare(input string edge_name);
    string differences;
    differences = "";
    compares = compares + 1;
    if (desc_ready !== b0_desc_ready) differences = {differences, $sformatf(", desc_ready C0 %b B0 %b", desc_ready, b0_desc_ready)};
    if (fill_ready !== b0_fill_ready) differences = {differences, $sformatf(", fill_ready C0 %b B0 %b", fill_ready, b0_fill_ready)};
    if (org_ready !== b0_org_ready) differences = {differences, $sformatf(", org_ready C0 %b B0 %b", org_ready, b0_org_ready)};
    if (res_valid !== b0_res_valid) differences = {differences, $sformatf(", res_valid C0 %b B0 %b", res_valid, b0_res_valid)};
    if (res_data !== b0_res_data) differences = {differences, $sformatf(", res_data C0 %h B0 %h", res_data, b0_res_data)};
    if (ring_sdo !== b0_ring_sdo) differences = {differences, $sformatf(", ring_sdo C0 %b B0 %b", ring_sdo, b0_ring_sdo)};
    if (scan_out !== b0_scan_out) differences = {differences, $sformatf(", scan_out C0 %h B0 %h", scan_out, b0_scan_out)};
    if (differences != "") begin
      $display("[%0t] LOCKSTEP FAIL in clk cycle %0d (ring_clk cycle %0d), at the %s: %s",
               $realtime, clk_cycle, ring_cycle, edge_name, differences.substr(2, differences.len() - 1));
      $error("C0's outputs differ from B0's RTL in clk cycle %0d", clk_cycle);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    compare("rising clk edge");
    clk_cycle = clk_cycle + 1;
  end

  always @(negedge clk) compare("falling clk edge");

  always @(posedge ring_clk) begin
    compare("rising ring_clk edge");
    ring_cycle = ring_cycle + 1;
  end

  always @(negedge ring_clk) compare("falling ring_clk edge");
endmodule

// A run in which the check was not bound, or never compared, fails. This is printed only on a failure,
// because the bench's last line must be its verdict.
module mmvd_lockstep_guard;
  import mmvd_lockstep_pkg::*;

  final begin
    if (checkers != 1 || compares == 0) begin
      $display("BENCH FAIL: %0d lockstep checks bound (expected 1), %0d compares made", checkers, compares);
    end
  end
endmodule

bind mmvd_top mmvd_lockstep u_lockstep (.*);

bind mmvd_tb mmvd_lockstep_guard u_lockstep_guard ();
