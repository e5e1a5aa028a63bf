// Core side of the configuration transfer: copies the ring's holding register on a synchronized request.
//
// The copy and the rise of ack happen at one edge, and ack falls once the request is gone. After a
// core reset want rises once the 64-cycle wait has ended and stays high until the first copy, and
// cfg_landed stays low until then so that the input stages keep their readies low.
module mmvd_cfg_sync
  import mmvd_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  input  logic                 req,
  input  logic [RING_BITS-1:0] hold,
  output logic                 ack,
  output logic                 want,

  output logic [RING_BITS-1:0] cfg,
  output logic                 cfg_landed
);

  logic req_sync;
  logic copy;
  logic [6:0] settle;

  mmvd_sync #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst(core_rst),
    .d(req),
    .q(req_sync)
  );

  // After a core reset the request is ignored for 64 cycles. A ring reset that starts with the core
  // reset clears a request left in a random power-up state within four ring_clk edges, so no copy is
  // taken from a holding register that the ring side has not loaded yet.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      settle <= '0;
    end else if (!settle[6]) begin
      settle <= settle + 7'd1;
    end
  end

  assign copy = req_sync && !ack && settle[6];

  // hold is stable while req is high, so it is sampled without a synchronizer
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg <= '0;
    end else if (copy) begin
      cfg <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack <= 1'b0;
      want <= 1'b0;
      cfg_landed <= 1'b0;
    end else if (copy) begin
      ack <= 1'b1;
      want <= 1'b0;
      cfg_landed <= 1'b1;
    end else begin
      if (!req_sync) begin
        ack <= 1'b0;
      end
      if (settle[6] && !cfg_landed) begin
        want <= 1'b1;
      end
    end
  end

endmodule
