// Register ring: the chain, the holding register and the ring side of the configuration transfer.
//
// An update copies the chain into the holding register and raises req until the core's ack is seen,
// then waits for ack to fall. An update that arrives meanwhile sets a pending flag, served with the
// chain's contents on the return to idle, and the core's want starts a transfer of the holding
// register as it is. After a ring reset the holding register is loaded once ack is seen low, and only
// an update or want starts a transfer.
module mmvd_ring
  import mmvd_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_port_rst,
  input  logic                 ring_rst,

  // ring ports
  input  logic                 ring_sdi,
  input  logic                 ring_shift,
  input  logic                 ring_update,
  output logic                 ring_sdo,

  // transfer
  output logic [RING_BITS-1:0] hold,
  output logic                 req,
  input  logic                 ack,
  input  logic                 want
);

  localparam logic [RING_BITS-1:0] CHAIN_RESET = {1'b1, {(RING_BITS - 1) {1'b0}}};

  typedef enum logic [1:0] {
    RING_LOAD = 2'd0,
    RING_IDLE = 2'd1,
    RING_REQ = 2'd2,
    RING_END = 2'd3
  } ring_state_t;

  ring_state_t          state;
  logic [RING_BITS-1:0] chain;
  logic                 pending;
  logic                 ack_sync;
  logic                 want_sync;
  logic                 shift_now;
  logic                 update_now;
  logic                 reload;
  logic                 start;

  // handshake inputs from clk
  mmvd_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(ack),
    .q(ack_sync)
  );

  mmvd_sync #(
    .RESET_VALUE(1'b0)
  ) u_want_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(want),
    .q(want_sync)
  );

  assign shift_now = ring_shift && !ring_port_rst;
  assign update_now = ring_update && !ring_shift && !ring_port_rst;

  // chain and serial output
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain <= CHAIN_RESET;
    end else if (shift_now) begin
      chain <= {ring_sdi, chain[RING_BITS-1:1]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_port_rst) begin
      ring_sdo <= 1'b0;
    end else if (shift_now) begin
      ring_sdo <= chain[0];
    end
  end

  // transfer control
  assign reload = !ring_rst && ((state == RING_LOAD && !ack_sync) || (state == RING_IDLE && (update_now || pending)));
  assign start = state == RING_IDLE && (update_now || pending || want_sync);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= RING_LOAD;
      req <= 1'b0;
    end else begin
      case (state)
        RING_LOAD: begin
          if (!ack_sync) begin
            state <= RING_IDLE;
          end
        end
        RING_IDLE: begin
          if (start) begin
            state <= RING_REQ;
            req <= 1'b1;
          end
        end
        RING_REQ: begin
          if (ack_sync) begin
            state <= RING_END;
            req <= 1'b0;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // an update that cannot start now waits one deep
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b0;
    end else if (state == RING_IDLE) begin
      pending <= 1'b0;
    end else if (update_now) begin
      pending <= 1'b1;
    end
  end

  // The holding register has no reset: it must keep its value through a ring reset until the core
  // has finished any copy that was in flight.
  always_ff @(posedge ring_clk) begin
    if (reload) begin
      hold <= chain;
    end
  end

endmodule
