// Two-entry skid buffer at an input port. Valid and data go straight into one of two entries, and
// the ready register looks at the occupancy after the current edge, so a steady stream moves every
// cycle and ready falls one cycle after the consumer stops.
module mmvd_skid #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             port_rst,
  input  logic             core_rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entry_data;
  logic [1:0]            entry_valid;
  logic [1:0]            valid_next;
  logic                  write_ptr;
  logic                  read_ptr;
  logic                  push;
  logic                  pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // Occupancy
  always_comb begin
    valid_next = entry_valid;
    if (pop) begin
      valid_next[read_ptr] = 1'b0;
    end
    if (push) begin
      valid_next[write_ptr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      entry_valid <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (port_rst || core_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable && !(&valid_next);
    end
  end

  // While ready is high the entry at the write pointer is free, so it takes the input whether or not
  // valid is high. This keeps the valid input off the load enables of the data flip-flops.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      entry_data[write_ptr] <= in_data;
    end
  end

  assign out_valid = entry_valid[read_ptr];
  assign out_data = entry_data[read_ptr];

endmodule
