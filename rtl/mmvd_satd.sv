// Shared 8x8 Hadamard SATD tree, with a band context for each lane and one register copy of the
// original block. A context is an eight-row queue: rows enter at the top, settle downwards, and the
// tree reads the bottom row, rotating a 16-wide band once for its left block and draining it for
// the last. The first pass subtracts the original and shifts each row's horizontal transform into
// the transpose buffer, and the second pass shifts the block out a column at a time for the
// vertical transform and the sum of magnitudes, which the lane's accumulator adds up until the
// offset's SATD leaves on sv_valid.
module mmvd_satd
  import mmvd_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,

  // lane contexts
  input  logic [LANES-1:0] ctx_valid,
  input  logic [LANES-1:0][159:0] ctx_row,
  input  logic [LANES-1:0] ctx_last,
  input  logic [LANES-1:0][5:0] ctx_index,
  input  logic [LANES-1:0] ctx_cu,
  input  logic [LANES-1:0] ctx_w16,
  input  logic [LANES-1:0] ctx_h16,
  output logic [LANES-1:0] ctx_ready,

  // original copy
  input  logic org_we,
  input  logic org_slot,
  input  logic [5:0] org_word,
  input  logic [63:0] org_data,

  // offset SATD
  output logic sv_valid,
  output logic [5:0] sv_index,
  output logic sv_cu,
  output logic [21:0] sv_satd
);

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [5:0] index;
    logic cu;
    logic last_block;
  } block_tag_t;

  // first pass position
  logic pass_active;
  logic [LANE_BITS-1:0] pass_lane;
  logic [LANES-1:0] pass_select;
  logic [2:0] pass_row;
  logic pass_half;
  logic pass_w16;
  logic pass_cu;
  logic pass_upper;
  logic [5:0] pass_index;
  logic pass_last;
  logic pass_final;
  logic band_end;

  assign pass_final = pass_half == pass_w16;
  assign band_end = pass_active && pass_row == 3'd7 && pass_final;

  // lane contexts
  logic [LANES-1:0] band_full;
  logic [LANES-1:0][159:0] band_head;
  logic [5:0] band_index [LANES];
  logic [LANES-1:0] band_cu;
  logic [LANES-1:0] band_w16;
  logic [LANES-1:0] band_upper;
  logic [LANES-1:0] band_last;

  for (genvar l = 0; l < LANES; l++) begin : g_ctx
    logic write;
    logic ready;
    logic [3:0] row;
    logic rotate;
    logic drain;
    logic [7:0] valid;
    logic [7:0] valid_next;
    logic [7:0] advance;
    // packed, since each row has its own clock gate
    logic [7:0][159:0] rows;
    logic [5:0] index;
    logic cu;
    logic w16;
    logic upper;
    logic last;

    assign write = ctx_valid[l] && ready;
    assign ctx_ready[l] = ready;
    assign rotate = pass_active && !pass_final && pass_select[l];
    assign drain = pass_active && pass_final && pass_select[l];

    // queue movement
    // A row moves down when the row below is empty or moves itself. The tree moves the whole band
    // on each of its reads, so the next band can enter at the top while the last block is read.
    always_comb begin
      advance[0] = !valid[0] || rotate || drain;
      for (int k = 1; k < 8; k++) begin
        advance[k] = !valid[k] || advance[k - 1];
      end
      for (int k = 0; k < 7; k++) begin
        valid_next[k] = advance[k] ? valid[k + 1] : valid[k];
      end
      valid_next[7] = rotate || write || (valid[7] && !advance[7]);
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 8'd0;
        ready <= 1'b0;
        row <= 4'd0;
      end else begin
        valid <= valid_next;
        ready <= !valid_next[7];
        if (write) begin
          row <= ctx_last[l] ? 4'd0 : row + 4'd1;
        end
      end
    end

    // band storage
    // Even rows hold the complement, so that a move from the inverting flip-flop output of the row
    // above needs no inverter.
    for (genvar k = 0; k < 7; k++) begin : g_row
      logic row_clk;

      mmvd_clock_gate u_gate (
        .clk(clk),
        .enable(advance[k] && valid[k + 1]),
        .test_enable(scan_en),
        .gclk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        rows[k] <= ~rows[k + 1];
      end
    end

    // Only the right half goes round, because a rotation follows the read of the left block. The
    // band fields follow every write and hold the last row's values until the band is taken.
    logic top_clk;

    mmvd_clock_gate u_top_gate (
      .clk(clk),
      .enable(write || rotate),
      .test_enable(scan_en),
      .gclk(top_clk)
    );

    always_ff @(posedge top_clk) begin
      rows[7][79:0] <= ctx_row[l][79:0];
      rows[7][159:80] <= rotate ? ~rows[0][159:80] : ctx_row[l][159:80];
      index <= ctx_index[l];
      cu <= ctx_cu[l];
      w16 <= ctx_w16[l];
      upper <= row[3];
      last <= ctx_last[l];
    end

    assign band_full[l] = &valid;
    assign band_head[l] = rows[0];
    assign band_index[l] = index;
    assign band_cu[l] = cu;
    assign band_w16[l] = w16;
    assign band_upper[l] = upper;
    assign band_last[l] = last;

    // ctx_last comes with the last row of the CU height
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) write && ctx_last[l] |-> row == {ctx_h16[l], 3'd7});
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) write && row == 4'd15 |-> ctx_last[l]);
  end

  // original copy
  // The copy holds one CU, as two eight-row rings, one for each band. A write of a row's first word
  // moves the band's ring down and the next two words complete its top row, so the 48 words must
  // arrive in order. A read turns the band's ring once round in eight cycles.
  logic org_upper;
  logic [1:0] org_part;
  logic [159:0] copy_head [2];

  assign org_upper = org_word >= 6'd24;
  assign org_part = 2'(org_word % 6'd3);

  for (genvar b = 0; b < 2; b++) begin : g_copy
    logic turn;
    logic [2:0] load;
    logic [2:0] part_clk;
    logic [159:0] rows [7];
    logic [59:0] top_first;
    logic [59:0] top_second;
    logic [39:0] top_third;

    assign turn = pass_active && pass_upper == 1'(b);

    for (genvar p = 0; p < 3; p++) begin : g_part
      assign load[p] = turn || (org_we && org_upper == 1'(b) && org_part == 2'(p));

      mmvd_clock_gate u_gate (
        .clk(clk),
        .enable(load[p]),
        .test_enable(scan_en),
        .gclk(part_clk[p])
      );
    end

    // even rows hold the complement, as in the contexts
    always_ff @(posedge part_clk[0]) begin
      for (int k = 0; k < 6; k++) begin
        rows[k] <= ~rows[k + 1];
      end
      rows[6] <= ~{top_third, top_second, top_first};
      top_first <= turn ? ~rows[0][59:0] : org_data[59:0];
    end

    always_ff @(posedge part_clk[1]) begin
      top_second <= turn ? ~rows[0][119:60] : org_data[59:0];
    end

    always_ff @(posedge part_clk[2]) begin
      top_third <= turn ? ~rows[0][159:120] : org_data[39:0];
    end

    assign copy_head[b] = rows[0];
  end

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) org_we |-> org_word < 6'd48 && org_data[63:60] == 4'd0);

  // The copy may be rewritten only while the tree does not read it.
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) org_we |-> !pass_active);

  // band pick, round robin from the lane served last
  logic [LANE_BITS-1:0] last_served;
  logic pick_any;
  logic [LANE_BITS-1:0] pick_lane;
  logic pick;

  always_comb begin
    pick_any = 1'b0;
    pick_lane = '0;
    for (int step = LANES; step >= 1; step--) begin
      for (int l = 0; l < LANES; l++) begin
        if (band_full[l] && (int'(last_served) + step == l || int'(last_served) + step == l + LANES)) begin
          pick_any = 1'b1;
          pick_lane = LANE_BITS'(l);
        end
      end
    end
  end

  assign pick = pick_any && (!pass_active || band_end);

  logic pick_w16;
  logic pick_cu;
  logic pick_upper;
  logic [5:0] pick_index;
  logic pick_last;

  always_comb begin
    pick_w16 = band_w16[0];
    pick_cu = band_cu[0];
    pick_upper = band_upper[0];
    pick_index = band_index[0];
    pick_last = band_last[0];
    for (int l = 1; l < LANES; l++) begin
      if (pick_lane == LANE_BITS'(l)) begin
        pick_w16 = band_w16[l];
        pick_cu = band_cu[l];
        pick_upper = band_upper[l];
        pick_index = band_index[l];
        pick_last = band_last[l];
      end
    end
  end

  // first pass control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      pass_active <= 1'b0;
      last_served <= '0;
    end else begin
      if (pick) begin
        pass_active <= 1'b1;
        last_served <= pick_lane;
      end else if (band_end) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pass_lane <= pick_lane;
      pass_select <= LANES'(1) << pick_lane;
      pass_row <= 3'd0;
      pass_half <= 1'b0;
      pass_w16 <= pick_w16;
      pass_cu <= pick_cu;
      pass_upper <= pick_upper;
      pass_index <= pick_index;
      pass_last <= pick_last;
    end else if (pass_active) begin
      pass_row <= pass_row + 3'd1;
      if (pass_row == 3'd7) begin
        pass_half <= 1'b1;
      end
    end
  end

  // residual
  // The heads hold complements, so the residual subtracts them the other way round.
  logic [159:0] pass_pred;
  logic [159:0] pass_org;

  always_comb begin
    pass_pred = '0;
    for (int l = 0; l < LANES; l++) begin
      pass_pred = pass_pred | (band_head[l] & {160{pass_select[l]}});
    end
  end

  assign pass_org = copy_head[pass_upper];

  logic p1_valid;
  logic p1_first;
  logic p1_last;
  logic signed [10:0] p1_residual [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= pass_active;
    end
  end

  always_ff @(posedge clk) begin
    p1_first <= pass_row == 3'd0;
    p1_last <= pass_row == 3'd7;
    for (int i = 0; i < 8; i++) begin
      p1_residual[i] <= signed'({1'b0, pass_org[80 * pass_half + 10 * i +: 10]})
                        - signed'({1'b0, pass_pred[80 * pass_half + 10 * i +: 10]});
    end
  end

  // horizontal transform, butterflies at distance 4, 2 and 1
  logic p2_valid;
  logic p2_first;
  logic p2_last;
  logic signed [11:0] p2_sum [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_first <= p1_first;
    p2_last <= p1_last;
    for (int i = 0; i < 4; i++) begin
      p2_sum[i] <= 12'(p1_residual[i]) + 12'(p1_residual[i + 4]);
      p2_sum[i + 4] <= 12'(p1_residual[i]) - 12'(p1_residual[i + 4]);
    end
  end

  logic p3_valid;
  logic p3_last;
  logic signed [12:0] p3_sum [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_last <= p2_last;
    for (int g = 0; g < 8; g += 4) begin
      for (int i = g; i < g + 2; i++) begin
        p3_sum[i] <= 13'(p2_sum[i]) + 13'(p2_sum[i + 2]);
        p3_sum[i + 2] <= 13'(p2_sum[i]) - 13'(p2_sum[i + 2]);
      end
    end
  end

  logic signed [13:0] fill_row [8];

  always_comb begin
    for (int i = 0; i < 8; i += 2) begin
      fill_row[i] = 14'(p3_sum[i]) + 14'(p3_sum[i + 1]);
      fill_row[i + 1] = 14'(p3_sum[i]) - 14'(p3_sum[i + 1]);
    end
  end

  // The block's tag is taken while its first row is in the pass pipeline, before the pass
  // registers move on to the next band.
  block_tag_t fill_tag;

  always_ff @(posedge clk) begin
    if (p2_valid && p2_first) begin
      fill_tag.lane <= pass_lane;
      fill_tag.index <= pass_index;
      fill_tag.cu <= pass_cu;
      fill_tag.last_block <= pass_last && pass_final;
    end
  end

  // transpose buffer
  // The buffer shifts every cycle, either rows up with the new row entering at the bottom or
  // columns left with it entering on the right. The direction turns when a block is complete, so
  // a block shifts out column by column while the next one shifts in along the same direction,
  // and one buffer serves both passes.
  logic across;
  logic signed [13:0] transpose [8][8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      across <= 1'b0;
    end else if (p3_valid && p3_last) begin
      across <= !across;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (across) begin
          transpose[r][c] <= (c == 7) ? fill_row[r] : transpose[r][c + 1];
        end else begin
          transpose[r][c] <= (r == 7) ? fill_row[c] : transpose[r + 1][c];
        end
      end
    end
  end

  // second pass control
  // A block fills in eight cycles and drains in the next eight, so drains never overlap.
  logic drain_active;
  logic [2:0] drain_column;
  block_tag_t drain_tag;
  logic drain_start;

  assign drain_start = p3_valid && p3_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      drain_active <= 1'b0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
    end else if (drain_column == 3'd7) begin
      drain_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_tag <= fill_tag;
      drain_column <= 3'd0;
    end else begin
      drain_column <= drain_column + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) drain_start |-> !drain_active || drain_column == 3'd7);

  // vertical transform, butterflies at distance 4 and 2
  logic signed [13:0] drain_value [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      drain_value[r] = across ? transpose[r][0] : transpose[0][r];
    end
  end

  logic q1_valid;
  logic q1_first;
  logic q1_final;
  logic signed [14:0] q1_sum [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= drain_active;
    end
  end

  always_ff @(posedge clk) begin
    q1_first <= drain_column == 3'd0;
    q1_final <= drain_column == 3'd7;
    for (int i = 0; i < 4; i++) begin
      q1_sum[i] <= 15'(drain_value[i]) + 15'(drain_value[i + 4]);
      q1_sum[i + 4] <= 15'(drain_value[i]) - 15'(drain_value[i + 4]);
    end
  end

  logic q2_valid;
  logic q2_first;
  logic q2_final;
  logic signed [15:0] q2_sum [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q2_valid <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
    end
  end

  always_ff @(posedge clk) begin
    q2_first <= q1_first;
    q2_final <= q1_final;
    for (int g = 0; g < 8; g += 4) begin
      for (int i = g; i < g + 2; i++) begin
        q2_sum[i] <= 16'(q1_sum[i]) + 16'(q1_sum[i + 2]);
        q2_sum[i + 2] <= 16'(q1_sum[i]) - 16'(q1_sum[i + 2]);
      end
    end
  end

  // magnitudes
  // The last butterfly pairs a and b into a + b and a - b, whose magnitudes add up to twice the
  // larger of |a| and |b|. The pass takes that larger magnitude instead, so it sums half the
  // coefficient magnitudes. A value after two butterflies is at most 4 x 8,184 in magnitude.
  logic q3_valid;
  logic q3_first;
  logic q3_final;
  logic [14:0] q3_magnitude [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q3_valid <= 1'b0;
    end else begin
      q3_valid <= q2_valid;
    end
  end

  always_ff @(posedge clk) begin
    q3_first <= q2_first;
    q3_final <= q2_final;
    for (int i = 0; i < 8; i++) begin
      q3_magnitude[i] <= 15'(q2_sum[i][15] ? -q2_sum[i] : q2_sum[i]);
    end
  end

  logic q4_valid;
  logic q4_first;
  logic q4_final;
  logic [14:0] q4_larger [4];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q4_valid <= 1'b0;
    end else begin
      q4_valid <= q3_valid;
    end
  end

  always_ff @(posedge clk) begin
    q4_first <= q3_first;
    q4_final <= q3_final;
    for (int i = 0; i < 4; i++) begin
      q4_larger[i] <= (q3_magnitude[2 * i] > q3_magnitude[2 * i + 1]) ? q3_magnitude[2 * i] : q3_magnitude[2 * i + 1];
    end
  end

  // column sum
  logic q5_valid;
  logic q5_first;
  logic q5_final;
  logic [15:0] q5_sum [2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q5_valid <= 1'b0;
    end else begin
      q5_valid <= q4_valid;
    end
  end

  always_ff @(posedge clk) begin
    q5_first <= q4_first;
    q5_final <= q4_final;
    for (int i = 0; i < 2; i++) begin
      q5_sum[i] <= 16'(q4_larger[2 * i]) + 16'(q4_larger[2 * i + 1]);
    end
  end

  logic q6_valid;
  logic q6_first;
  logic q6_final;
  logic [16:0] q6_sum;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q6_valid <= 1'b0;
    end else begin
      q6_valid <= q5_valid;
    end
  end

  always_ff @(posedge clk) begin
    q6_first <= q5_first;
    q6_final <= q5_final;
    q6_sum <= 17'(q5_sum[0]) + 17'(q5_sum[1]);
  end

  // block sum
  // The sum of larger magnitudes starts at 1, so the block value (2 x sum + 2) >> 2 is its upper
  // nineteen bits. The tag moves on as the block's first column reaches the sum, eight cycles
  // before the next block's can. The lane's accumulator is read a cycle early, which is safe
  // because one lane's blocks end at least eight cycles apart.
  block_tag_t sum_tag;
  logic q7_valid;
  logic q7_final;
  logic [19:0] q7_sum;
  logic [21:0] q7_held;
  logic [21:0] lane_sum [LANES];
  logic [21:0] held_sum;

  always_ff @(posedge clk) begin
    if (q6_valid && q6_first) begin
      sum_tag <= drain_tag;
    end
  end

  always_comb begin
    held_sum = lane_sum[0];
    for (int l = 1; l < LANES; l++) begin
      if (sum_tag.lane == LANE_BITS'(l)) begin
        held_sum = lane_sum[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q7_valid <= 1'b0;
    end else begin
      q7_valid <= q6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q6_valid) begin
      q7_final <= q6_final;
      q7_sum <= (q6_first ? 20'd1 : q7_sum) + 20'(q6_sum);
      q7_held <= held_sum;
    end
  end

  // offset accumulators
  logic [21:0] offset_sum;
  logic block_done;

  assign offset_sum = q7_held + 22'(q7_sum[19:1]);
  assign block_done = q7_valid && q7_final;

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    always_ff @(posedge clk) begin
      if (core_rst) begin
        lane_sum[l] <= 22'd0;
      end else if (block_done && sum_tag.lane == LANE_BITS'(l)) begin
        lane_sum[l] <= sum_tag.last_block ? 22'd0 : offset_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= block_done && sum_tag.last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done && sum_tag.last_block) begin
      sv_index <= sum_tag.index;
      sv_cu <= sum_tag.cu;
      sv_satd <= offset_sum;
    end
  end

endmodule
