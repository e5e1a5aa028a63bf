// Result port register with one spare entry.
// res_ready reaches only the load enables of this stage: the spare entry takes a word that
// arrives while the port is stalled, so in_taken never waits on res_ready. Only the 39 defined
// bits of the result are stored, and the reserved bits are tied low.
module mmvd_res_out (
  input  logic clk,
  input  logic port_rst,

  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic in_taken,

  output logic res_valid,
  output logic [63:0] res_data,
  input  logic res_ready
);

  logic out_open;
  logic [38:0] out_data;
  logic spare_valid;
  logic [38:0] spare_data;
  logic [38:0] in_fields;

  assign in_fields = {in_data[39:16], in_data[14:0]};
  assign res_data = {24'd0, out_data[38:15], 1'b0, out_data[14:0]};

  assign out_open = !res_valid || res_ready;
  assign in_taken = in_valid && !spare_valid;

  // port register
  always_ff @(posedge clk) begin
    if (port_rst) begin
      res_valid <= 1'b0;
    end else if (out_open) begin
      res_valid <= spare_valid || in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_open && (spare_valid || in_valid)) begin
      out_data <= spare_valid ? spare_data : in_fields;
    end
  end

  // spare entry
  // It empties at every edge where res_valid is low, so the port reset clears it as well and it
  // needs no reset of its own.
  always_ff @(posedge clk) begin
    if (out_open) begin
      spare_valid <= 1'b0;
    end else if (in_taken) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_taken) begin
      spare_data <= in_fields;
    end
  end

  assert property (@(posedge clk) disable iff (port_rst !== 1'b0) in_valid |-> in_data[63:40] == 24'd0 && !in_data[15]);

endmodule
