// Rounding of four filtered samples to 10-bit predictions, averaged over two lists or from one.
// Samples arrive as v - 8192, so the rounding constants add the offset back.
module mmvd_biavg (
  input  logic bi,
  input  logic [63:0] first,
  input  logic [63:0] second,
  output logic [39:0] pred
);

  logic signed [17:0] total [4];
  logic signed [12:0] rounded [4];

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      total[x] = 18'(signed'(first[16*x +: 16])) + (bi ? 18'(signed'(second[16*x +: 16])) : 18'sd0) + (bi ? 18'sd16400 : 18'sd8200);
      rounded[x] = bi ? total[x][17:5] : total[x][16:4];
      if (rounded[x] < 13'sd0) begin
        pred[10*x +: 10] = 10'd0;
      end else if (rounded[x] > 13'sd1023) begin
        pred[10*x +: 10] = 10'd1023;
      end else begin
        pred[10*x +: 10] = rounded[x][9:0];
      end
    end
  end

endmodule
