// Horizontal 8-tap luma filter: four outputs a cycle from eleven 10-bit samples, in two stages.
// Each output is h + 8192, which lies in 2,054 to 30,698 and so fits 15 bits unsigned.
// The taps of all four phases are split into 16 rows of signed powers of two, chosen by phase. The
// first stage reduces them and a constant row by carry-save adders to a sum and a carry word, the
// second adds the two.
module mmvd_hfilt (
  input  logic clk,
  input  logic [1:0] phase,
  input  logic [109:0] samples,
  output logic [59:0] result
);

  // With the offset the sum lies in 8,216 to 122,792, so it is kept modulo 2^17.
  localparam int IN_BITS = 10;
  localparam int SUM_BITS = 17;
  localparam int LOW_BITS = 2;
  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  typedef logic [SUM_BITS-1:0] word_t;

  // Tap and signed power of two by phase of each row. Row 16 is the constant.
  localparam int ROW_TAP [16] = '{0, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 5, 5, 6, 7};
  localparam int ROW_COEF [16][4] = '{
    '{0, -1, -1, 0},
    '{0, 4, 4, 1},
    '{0, -8, -8, -4},
    '{0, -2, -2, -1},
    '{0, 0, -1, 0},
    '{64, 64, 32, 16},
    '{0, -8, 8, 1},
    '{0, 2, 0, 0},
    '{0, 16, 32, 64},
    '{0, 1, 8, -8},
    '{0, 0, 0, 2},
    '{0, -4, -8, -8},
    '{0, -1, -2, -2},
    '{0, 0, -1, 0},
    '{0, 1, 4, 4},
    '{0, 0, -1, -1}
  };

  // Rows at each level of the carry-save tree
  localparam int COUNT [LEVELS+1] = '{17, 12, 8, 6, 4, 3, 2};

  // The output offset adds 2^15 to the sum. A negative row -a 2^e is taken as ~a 2^e, with
  // 2^e - 2^(10+e) added to the constant.
  function automatic word_t constant_row(input int p);
    longint total;
    total = longint'(8192) * 4;
    for (int r = 0; r < 16; r++) begin
      for (int e = 0; e < 7; e++) begin
        if (ROW_COEF[r][p] == -(1 << e)) begin
          total += (longint'(1) << e) - (longint'(1) << (IN_BITS + e));
        end
      end
    end
    return word_t'(total);
  endfunction

  function automatic word_t term(input int coef, input logic [IN_BITS-1:0] a);
    logic [IN_BITS-1:0] inverted;
    word_t value;
    inverted = ~a;
    value = '0;
    for (int e = 0; e < 7; e++) begin
      if (coef == (1 << e)) begin
        value = word_t'(a) << e;
      end else if (coef == -(1 << e)) begin
        value = word_t'(inverted) << e;
      end
    end
    return value;
  endfunction

  logic [3:0] select;
  word_t sum_word [4];
  word_t carry_word [4];
  logic [SUM_BITS-LOW_BITS-1:0] sum_q [4];
  logic [SUM_BITS-LOW_BITS-1:0] carry_q [4];
  logic low_carry_q [4];
  logic [59:0] result_n;

  assign select = 4'b0001 << phase;

  // Rows and carry-save tree
  always_comb begin
    word_t level [LEVELS+1][ROWS];
    logic [IN_BITS-1:0] sample;
    for (int x = 0; x < 4; x++) begin
      for (int r = 0; r < 16; r++) begin
        sample = samples[10*(x+ROW_TAP[r]) +: 10];
        level[0][r] = '0;
        for (int p = 0; p < 4; p++) begin
          level[0][r] = level[0][r] | (select[p] ? term(ROW_COEF[r][p], sample) : word_t'(0));
        end
      end
      level[0][16] = '0;
      for (int p = 0; p < 4; p++) begin
        level[0][16] = level[0][16] | (select[p] ? constant_row(p) : word_t'(0));
      end
      for (int l = 0; l < LEVELS; l++) begin
        for (int r = 0; r < ROWS; r++) begin
          level[l+1][r] = '0;
        end
        for (int g = 0; g < COUNT[l] / 3; g++) begin
          level[l+1][2*g] = level[l][3*g] ^ level[l][3*g+1] ^ level[l][3*g+2];
          level[l+1][2*g+1] = ((level[l][3*g] & level[l][3*g+1]) | (level[l][3*g] & level[l][3*g+2])
              | (level[l][3*g+1] & level[l][3*g+2])) << 1;
        end
        for (int r = 3 * (COUNT[l] / 3); r < COUNT[l]; r++) begin
          level[l+1][2*(COUNT[l]/3) + r - 3*(COUNT[l]/3)] = level[l][r];
        end
      end
      sum_word[x] = level[LEVELS][0];
      carry_word[x] = level[LEVELS][1];
    end
  end

  // The low bits only pass their carry on
  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      sum_q[x] <= sum_word[x][SUM_BITS-1:LOW_BITS];
      carry_q[x] <= carry_word[x][SUM_BITS-1:LOW_BITS];
      low_carry_q[x] <= 1'(({1'b0, sum_word[x][LOW_BITS-1:0]} + {1'b0, carry_word[x][LOW_BITS-1:0]}) >> LOW_BITS);
    end
  end

  // Final add. The result is kept inverted, so that the inverted output of the flip-flops gives
  // its true value to the readers without inverters.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 4; x++) begin
      result_n[15*x +: 15] <= ~(sum_q[x] + carry_q[x] + 15'(low_carry_q[x]));
    end
  end

  assign result = ~result_n;

endmodule
