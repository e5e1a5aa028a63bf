// Vertical 8-tap luma filter: four outputs a cycle from eight rows of h + 8192 (15 bits), in two
// stages. The first stage sums taps 0 to 3 and 4 to 7 of each output, the second adds the halves.
// Each output is v - 8192, which fits 16 bits signed where v does not.
module mmvd_vfilt (
  input  logic clk,
  input  logic [1:0] phase,
  input  logic [479:0] rows,
  output logic [63:0] result
);

  // The sums are kept modulo 2^22, which holds every bit of (sum >>> 6) that fits in 16 bits.
  localparam int SUM_BITS = 22;

  typedef logic signed [SUM_BITS-1:0] sum_t;

  // The taps add to 64, so the input offset adds 2^19 to the sum and the output offset takes 2^19.
  localparam sum_t OFFSET = sum_t'(2 * 8192 * 64);

  // Tap k of phase p as shifted copies of the sample, added or subtracted by phase
  function automatic sum_t tap(input int k, input logic [1:0] p, input sum_t a);
    sum_t add_1;
    sum_t add_2;
    sum_t sub_1;
    sum_t sub_2;
    sum_t sub_3;
    add_1 = '0;
    add_2 = '0;
    sub_1 = '0;
    sub_2 = '0;
    sub_3 = '0;
    case (k)
      0: begin
        sub_1 = (p == 2'd1 || p == 2'd2) ? a : '0;
      end
      1: begin
        add_1 = (p == 2'd1 || p == 2'd2) ? a <<< 2 : ((p == 2'd3) ? a : '0);
      end
      2: begin
        sub_1 = (p == 2'd1 || p == 2'd2) ? a <<< 3 : ((p == 2'd3) ? a <<< 2 : '0);
        sub_2 = (p == 2'd1 || p == 2'd2) ? a <<< 1 : ((p == 2'd3) ? a : '0);
        sub_3 = (p == 2'd2) ? a : '0;
      end
      3: begin
        add_1 = (p == 2'd0 || p == 2'd1) ? a <<< 6 : ((p == 2'd2) ? a <<< 5 : a <<< 4);
        add_2 = (p == 2'd1) ? a <<< 1 : ((p == 2'd2) ? a <<< 3 : ((p == 2'd3) ? a : '0));
        sub_1 = (p == 2'd1) ? a <<< 3 : '0;
      end
      4: begin
        add_1 = (p == 2'd3) ? a <<< 6 : ((p == 2'd2) ? a <<< 5 : ((p == 2'd1) ? a <<< 4 : '0));
        add_2 = (p == 2'd3) ? a <<< 1 : ((p == 2'd2) ? a <<< 3 : ((p == 2'd1) ? a : '0));
        sub_1 = (p == 2'd3) ? a <<< 3 : '0;
      end
      5: begin
        sub_1 = (p == 2'd3 || p == 2'd2) ? a <<< 3 : ((p == 2'd1) ? a <<< 2 : '0);
        sub_2 = (p == 2'd3 || p == 2'd2) ? a <<< 1 : ((p == 2'd1) ? a : '0);
        sub_3 = (p == 2'd2) ? a : '0;
      end
      6: begin
        add_1 = (p == 2'd3 || p == 2'd2) ? a <<< 2 : ((p == 2'd1) ? a : '0);
      end
      default: begin
        sub_1 = (p == 2'd3 || p == 2'd2) ? a : '0;
      end
    endcase
    return add_1 + add_2 - sub_1 - sub_2 - sub_3;
  endfunction

  sum_t low_sum [4];
  sum_t high_sum [4];
  sum_t low_q [4];
  sum_t high_q [4];
  sum_t total [4];

  // Half sums
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      low_sum[x] = '0;
      high_sum[x] = '0;
      for (int k = 0; k < 4; k++) begin
        low_sum[x] = low_sum[x] + tap(k, phase, sum_t'(rows[60*k+15*x +: 15]));
        high_sum[x] = high_sum[x] + tap(k + 4, phase, sum_t'(rows[60*(k+4)+15*x +: 15]));
      end
    end
  end

  always_ff @(posedge clk) begin
    low_q <= low_sum;
    high_q <= high_sum;
  end

  // Final add and scaling
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      total[x] = low_q[x] + high_q[x] - OFFSET;
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      result[16*x +: 16] <= total[x][21:6];
    end
  end

endmodule
