// Offsets, phases and integer positions of one MMVD offset for both lists.
//
// The sequencer feeds one request a cycle (candidate parameters, distance and direction) and gets
// back, four cycles later, each list's phase and integer position on both axes. List 1 takes the
// mirrored offset, the scaled one, or for a list-1-only candidate the offset itself.
module mmvd_offset_gen
  import mmvd_pkg::*;
#(
  parameter int TAG_BITS = 2
) (
  input  logic                clk,
  input  logic                core_rst,

  // request
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [1:0]          in_pred,
  input  logic                in_scaled,
  input  logic signed [9:0]   in_ratio,
  input  logic [1:0]          in_px0,
  input  logic [1:0]          in_py0,
  input  logic [1:0]          in_px1,
  input  logic [1:0]          in_py1,
  input  logic [2:0]          in_dist,
  input  logic [1:0]          in_dir,

  // result
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [1:0]          out_px0,
  output logic [1:0]          out_py0,
  output logic signed [6:0]   out_ix0,
  output logic signed [6:0]   out_iy0,
  output logic [1:0]          out_px1,
  output logic [1:0]          out_py1,
  output logic signed [6:0]   out_ix1,
  output logic signed [6:0]   out_iy1,
  output logic                out_whole1
);

  // stage 0: signs. o0 is always +-(1 << dist), so o0 * ratio is the ratio, negated for the minus
  // directions, shifted by dist in the next stage; that is the whole multiplier.
  logic                valid_0;
  logic [TAG_BITS-1:0] tag_0;
  logic [1:0]          pred_0;
  logic                scaled_0;
  logic                axis_0;
  logic [7:0]          phase_0;
  logic [2:0]          dist_0;
  logic                minus_0;
  logic signed [10:0]  ratio_0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_0 <= in_tag;
    pred_0 <= in_pred;
    scaled_0 <= in_scaled;
    axis_0 <= in_dir[1];
    phase_0 <= {in_py1, in_px1, in_py0, in_px0};
    dist_0 <= in_dist;
    minus_0 <= in_dir[0];
    ratio_0 <= in_dir[0] ? -11'(in_ratio) : 11'(in_ratio);
  end

  // stage 1: signed list 0 offset and the scaling product
  logic                valid_1;
  logic [TAG_BITS-1:0] tag_1;
  logic [1:0]          pred_1;
  logic                scaled_1;
  logic                axis_1;
  logic [7:0]          phase_1;
  logic signed [8:0]   offset0_1;
  logic signed [17:0]  product_1;
  logic [7:0]          magnitude;

  assign magnitude = 8'd1 << dist_0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid_0;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= tag_0;
    pred_1 <= pred_0;
    scaled_1 <= scaled_0;
    axis_1 <= axis_0;
    phase_1 <= phase_0;
    product_1 <= 18'(ratio_0) <<< dist_0;
    if (minus_0) begin
      offset0_1 <= -$signed({1'b0, magnitude});
    end else begin
      offset0_1 <= $signed({1'b0, magnitude});
    end
  end

  // stage 2: list 1 offset, split by axis
  logic                valid_2;
  logic [TAG_BITS-1:0] tag_2;
  logic [7:0]          phase_2;
  logic signed [8:0]   move_x0;
  logic signed [8:0]   move_y0;
  logic signed [8:0]   move_x1;
  logic signed [8:0]   move_y1;
  logic signed [8:0]   offset1;
  logic signed [8:0]   rounded;
  logic signed [17:0]  half;

  // Ties round toward zero, as in VVC: a product that is not negative adds 127, a negative one 128.
  assign half = product_1[17] ? 18'sd128 : 18'sd127;
  assign rounded = 9'((product_1 + half) >>> 8);

  always_comb begin
    if (pred_1 != 2'd3) begin
      offset1 = offset0_1;
    end else if (scaled_1) begin
      offset1 = rounded;
    end else begin
      offset1 = -offset0_1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    phase_2 <= phase_1;
    move_x0 <= axis_1 ? 9'sd0 : offset0_1;
    move_y0 <= axis_1 ? offset0_1 : 9'sd0;
    move_x1 <= axis_1 ? 9'sd0 : offset1;
    move_y1 <= axis_1 ? offset1 : 9'sd0;
  end

  // stage 3: phase and integer position per list and axis
  // p + o lies in -128 to 131, so nine bits hold it
  logic signed [8:0] sum_x0;
  logic signed [8:0] sum_y0;
  logic signed [8:0] sum_x1;
  logic signed [8:0] sum_y1;

  assign sum_x0 = $signed({7'd0, phase_2[1:0]}) + move_x0;
  assign sum_y0 = $signed({7'd0, phase_2[3:2]}) + move_y0;
  assign sum_x1 = $signed({7'd0, phase_2[5:4]}) + move_x1;
  assign sum_y1 = $signed({7'd0, phase_2[7:6]}) + move_y1;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
    out_px0 <= sum_x0[1:0];
    out_py0 <= sum_y0[1:0];
    out_ix0 <= sum_x0[8:2];
    out_iy0 <= sum_y0[8:2];
    out_px1 <= sum_x1[1:0];
    out_py1 <= sum_y1[1:0];
    out_ix1 <= sum_x1[8:2];
    out_iy1 <= sum_y1[8:2];
    out_whole1 <= move_x1[1:0] == 2'd0 && move_y1[1:0] == 2'd0;
  end

endmodule
