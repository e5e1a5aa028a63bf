// Shared 8x8 Hadamard SATD tree, with a band context for each lane and a copy of the original
// block for each CU slot. A lane writes prediction rows into its context, and the tree takes a
// complete band of eight rows one 8x8 block at a time. The first pass reads one row of the block a
// cycle, subtracts the original and applies the horizontal transform into a transpose buffer, and
// the second pass reads the buffer one column a cycle for the vertical transform, absolute values
// and the block sum. Block values are added in the lane's accumulator, and the offset's SATD leaves
// on sv_valid after its last block.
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
  logic [2:0] pass_row;
  logic pass_half;
  logic pass_w16;
  logic pass_cu;
  logic pass_upper;
  logic [5:0] pass_index;
  logic pass_last;
  logic pass_buffer;
  logic pass_final;
  logic band_end;

  assign pass_final = pass_half == pass_w16;
  assign band_end = pass_active && pass_row == 3'd7 && pass_final;

  // lane contexts
  logic [LANES-1:0] band_full;
  logic [7:0][159:0] band_rows [LANES];
  logic [5:0] band_index [LANES];
  logic [LANES-1:0] band_cu;
  logic [LANES-1:0] band_w16;
  logic [LANES-1:0] band_upper;
  logic [LANES-1:0] band_last;

  for (genvar l = 0; l < LANES; l++) begin : g_ctx
    logic write;
    logic ready;
    logic [3:0] row;
    logic [7:0] valid;
    logic [7:0] valid_next;
    logic [7:0] row_clear;
    logic [2:0] slot_next;
    logic [7:0][159:0] rows;
    logic [5:0] index;
    logic cu;
    logic w16;
    logic upper;
    logic last;

    assign write = ctx_valid[l] && ready;
    assign ctx_ready[l] = ready;

    // row occupancy
    // A row is freed when the tree reads it for the band's last block, so the lane can refill a
    // band while the tree still reads it.
    for (genvar r = 0; r < 8; r++) begin : g_clear
      assign row_clear[r] = pass_active && pass_final && pass_lane == LANE_BITS'(l) && pass_row == 3'(r);
    end

    assign valid_next = (valid & ~row_clear) | ({7'd0, write} << row[2:0]);
    assign slot_next = row[2:0] + 3'(write);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        valid <= 8'd0;
        ready <= 1'b0;
        row <= 4'd0;
      end else begin
        valid <= valid_next;
        ready <= !valid_next[slot_next];
        if (write) begin
          row <= ctx_last[l] ? 4'd0 : row + 4'd1;
        end
      end
    end

    // band storage, one clock gate a row, with the band fields taken at the last row
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic row_write;
      logic row_clk;
      logic [159:0] samples;

      assign row_write = write && row[2:0] == 3'(r);

      mmvd_clock_gate u_gate (
        .clk(clk),
        .enable(row_write),
        .test_enable(scan_en),
        .gclk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        samples <= ctx_row[l];
      end

      assign rows[r] = samples;

      if (r == 7) begin : g_fields
        always_ff @(posedge row_clk) begin
          index <= ctx_index[l];
          cu <= ctx_cu[l];
          w16 <= ctx_w16[l];
          upper <= row[3];
          last <= ctx_last[l];
        end
      end
    end

    assign band_full[l] = &valid;
    assign band_rows[l] = rows;
    assign band_index[l] = index;
    assign band_cu[l] = cu;
    assign band_w16[l] = w16;
    assign band_upper[l] = upper;
    assign band_last[l] = last;

    // ctx_last comes with the last row of the CU height
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) write && ctx_last[l] |-> row == {ctx_h16[l], 3'd7});
    assert property (@(posedge clk) disable iff (core_rst !== 1'b0) write && row == 4'd15 |-> ctx_last[l]);
  end

  // original copies
  // Each word of a copy has its own clock gate, so the 5,120 copy bits need no hold logic.
  logic org_write;
  logic org_write_slot;
  logic [5:0] org_write_word;
  logic [59:0] org_write_data;
  logic [59:0] org_words [2][48];
  logic [159:0] org_rows [2][16];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      org_write <= 1'b0;
    end else begin
      org_write <= org_we;
    end
  end

  always_ff @(posedge clk) begin
    org_write_slot <= org_slot;
    org_write_word <= org_word;
    org_write_data <= org_data[59:0];
  end

  for (genvar s = 0; s < 2; s++) begin : g_org
    for (genvar w = 0; w < 48; w++) begin : g_word
      localparam int WIDTH = (w % 3 == 2) ? 40 : 60;
      logic word_write;
      logic word_clk;
      logic [WIDTH-1:0] samples;

      assign word_write = org_write && org_write_slot == 1'(s) && org_write_word == 6'(w);

      mmvd_clock_gate u_gate (
        .clk(clk),
        .enable(word_write),
        .test_enable(scan_en),
        .gclk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        samples <= org_write_data[WIDTH-1:0];
      end

      assign org_words[s][w] = 60'(samples);
    end

    for (genvar y = 0; y < 16; y++) begin : g_row
      assign org_rows[s][y] = {org_words[s][3 * y + 2][39:0], org_words[s][3 * y + 1], org_words[s][3 * y]};
    end
  end

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) org_we |-> org_word < 6'd48 && org_data[63:60] == 4'd0);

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
      pass_buffer <= 1'b0;
      last_served <= '0;
    end else begin
      if (pick) begin
        pass_active <= 1'b1;
        last_served <= pick_lane;
      end else if (band_end) begin
        pass_active <= 1'b0;
      end
      if (pass_active && pass_row == 3'd7) begin
        pass_buffer <= !pass_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pass_lane <= pick_lane;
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

  // row read
  logic [7:0][159:0] lane_rows;
  logic [159:0] pass_pred;
  logic [159:0] pass_org;

  always_comb begin
    lane_rows = band_rows[0];
    for (int l = 1; l < LANES; l++) begin
      if (pass_lane == LANE_BITS'(l)) begin
        lane_rows = band_rows[l];
      end
    end
  end

  assign pass_pred = lane_rows[pass_row];
  assign pass_org = org_rows[pass_cu][{pass_upper, pass_row}];

  logic p1_valid;
  logic p1_row_last;
  logic p1_buffer;
  block_tag_t p1_tag;
  logic [9:0] p1_pred [8];
  logic [9:0] p1_org [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= pass_active;
    end
  end

  always_ff @(posedge clk) begin
    p1_row_last <= pass_row == 3'd7;
    p1_buffer <= pass_buffer;
    p1_tag.lane <= pass_lane;
    p1_tag.index <= pass_index;
    p1_tag.cu <= pass_cu;
    p1_tag.last_block <= pass_last && pass_final;
    for (int i = 0; i < 8; i++) begin
      p1_pred[i] <= pass_pred[80 * pass_half + 10 * i +: 10];
      p1_org[i] <= pass_org[80 * pass_half + 10 * i +: 10];
    end
  end

  // residual
  logic p2_valid;
  logic p2_row_last;
  logic p2_buffer;
  block_tag_t p2_tag;
  logic signed [10:0] p2_residual [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p2_row_last <= p1_row_last;
    p2_buffer <= p1_buffer;
    p2_tag <= p1_tag;
    for (int i = 0; i < 8; i++) begin
      p2_residual[i] <= signed'({1'b0, p1_pred[i]}) - signed'({1'b0, p1_org[i]});
    end
  end

  // horizontal transform, butterflies at distance 4, 2 and 1
  logic p3_valid;
  logic p3_row_last;
  logic p3_buffer;
  block_tag_t p3_tag;
  logic signed [11:0] p3_sum [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    p3_row_last <= p2_row_last;
    p3_buffer <= p2_buffer;
    p3_tag <= p2_tag;
    for (int i = 0; i < 4; i++) begin
      p3_sum[i] <= 12'(p2_residual[i]) + 12'(p2_residual[i + 4]);
      p3_sum[i + 4] <= 12'(p2_residual[i]) - 12'(p2_residual[i + 4]);
    end
  end

  logic p4_valid;
  logic p4_row_last;
  logic p4_buffer;
  block_tag_t p4_tag;
  logic signed [12:0] p4_sum [8];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_row_last <= p3_row_last;
    p4_buffer <= p3_buffer;
    p4_tag <= p3_tag;
    for (int g = 0; g < 8; g += 4) begin
      for (int i = g; i < g + 2; i++) begin
        p4_sum[i] <= 13'(p3_sum[i]) + 13'(p3_sum[i + 2]);
        p4_sum[i + 2] <= 13'(p3_sum[i]) - 13'(p3_sum[i + 2]);
      end
    end
  end

  logic signed [13:0] fill_row [8];

  always_comb begin
    for (int i = 0; i < 8; i += 2) begin
      fill_row[i] = 14'(p4_sum[i]) + 14'(p4_sum[i + 1]);
      fill_row[i + 1] = 14'(p4_sum[i]) - 14'(p4_sum[i + 1]);
    end
  end

  // transpose buffers
  // A filling buffer moves its rows up and takes the new row at the bottom. Otherwise it moves its
  // columns left and takes zeros on the right, which reads out the block filled last one column a
  // cycle and leaves an idle buffer at zero.
  logic signed [13:0] transpose [2][8][8];

  for (genvar b = 0; b < 2; b++) begin : g_transpose
    always_ff @(posedge clk) begin
      if (p4_valid && p4_buffer == 1'(b)) begin
        for (int r = 0; r < 7; r++) begin
          transpose[b][r] <= transpose[b][r + 1];
        end
        transpose[b][7] <= fill_row;
      end else begin
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < 7; c++) begin
            transpose[b][r][c] <= transpose[b][r][c + 1];
          end
          transpose[b][r][7] <= 14'sd0;
        end
      end
    end
  end

  // second pass control
  // A block fills in eight cycles and drains in the next eight, so drains never overlap and one
  // set of counters serves both buffers.
  logic drain_active;
  logic drain_buffer;
  logic [2:0] drain_column;
  block_tag_t drain_tag;
  logic drain_start;

  assign drain_start = p4_valid && p4_row_last;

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
      drain_buffer <= p4_buffer;
      drain_tag <= p4_tag;
      drain_column <= 3'd0;
    end else begin
      drain_column <= drain_column + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) drain_start |-> !drain_active || drain_column == 3'd7);

  // vertical transform
  logic signed [13:0] drain_value [8];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      drain_value[r] = transpose[drain_buffer][r][0];
    end
  end

  logic q1_valid;
  logic q1_first;
  logic q1_final;
  block_tag_t q1_tag;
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
    q1_tag <= drain_tag;
    for (int i = 0; i < 4; i++) begin
      q1_sum[i] <= 15'(drain_value[i]) + 15'(drain_value[i + 4]);
      q1_sum[i + 4] <= 15'(drain_value[i]) - 15'(drain_value[i + 4]);
    end
  end

  logic q2_valid;
  logic q2_first;
  logic q2_final;
  block_tag_t q2_tag;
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
    q2_tag <= q1_tag;
    for (int g = 0; g < 8; g += 4) begin
      for (int i = g; i < g + 2; i++) begin
        q2_sum[i] <= 16'(q1_sum[i]) + 16'(q1_sum[i + 2]);
        q2_sum[i + 2] <= 16'(q1_sum[i]) - 16'(q1_sum[i + 2]);
      end
    end
  end

  logic q3_valid;
  logic q3_first;
  logic q3_final;
  block_tag_t q3_tag;
  logic signed [16:0] q3_sum [8];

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
    q3_tag <= q2_tag;
    for (int i = 0; i < 8; i += 2) begin
      q3_sum[i] <= 17'(q2_sum[i]) + 17'(q2_sum[i + 1]);
      q3_sum[i + 1] <= 17'(q2_sum[i]) - 17'(q2_sum[i + 1]);
    end
  end

  // absolute values
  // A coefficient is at most 64 x 1023 in magnitude, so its absolute value fits 16 bits.
  logic q4_valid;
  logic q4_first;
  logic q4_final;
  block_tag_t q4_tag;
  logic [15:0] q4_magnitude [8];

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
    q4_tag <= q3_tag;
    for (int i = 0; i < 8; i++) begin
      q4_magnitude[i] <= 16'(q3_sum[i][16] ? -q3_sum[i] : q3_sum[i]);
    end
  end

  // column sum
  logic q5_valid;
  logic q5_first;
  logic q5_final;
  block_tag_t q5_tag;
  logic [16:0] q5_sum [4];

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
    q5_tag <= q4_tag;
    for (int i = 0; i < 4; i++) begin
      q5_sum[i] <= 17'(q4_magnitude[2 * i]) + 17'(q4_magnitude[2 * i + 1]);
    end
  end

  logic q6_valid;
  logic q6_first;
  logic q6_final;
  block_tag_t q6_tag;
  logic [17:0] q6_sum [2];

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
    q6_tag <= q5_tag;
    for (int i = 0; i < 2; i++) begin
      q6_sum[i] <= 18'(q5_sum[2 * i]) + 18'(q5_sum[2 * i + 1]);
    end
  end

  logic q7_valid;
  logic q7_first;
  logic q7_final;
  block_tag_t q7_tag;
  logic [18:0] q7_sum;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q7_valid <= 1'b0;
    end else begin
      q7_valid <= q6_valid;
    end
  end

  always_ff @(posedge clk) begin
    q7_first <= q6_first;
    q7_final <= q6_final;
    q7_tag <= q6_tag;
    q7_sum <= 19'(q6_sum[0]) + 19'(q6_sum[1]);
  end

  // block sum
  // The sum starts at 2, so the block value (sum + 2) >> 2 is its upper twenty bits. The lane's
  // accumulator is read a cycle early, which is safe because one lane's blocks end at least eight
  // cycles apart.
  logic q8_valid;
  logic q8_final;
  block_tag_t q8_tag;
  logic [21:0] q8_sum;
  logic [21:0] q8_held;
  logic [21:0] lane_sum [LANES];
  logic [21:0] held_sum;

  always_comb begin
    held_sum = lane_sum[0];
    for (int l = 1; l < LANES; l++) begin
      if (q7_tag.lane == LANE_BITS'(l)) begin
        held_sum = lane_sum[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      q8_valid <= 1'b0;
    end else begin
      q8_valid <= q7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q7_valid) begin
      q8_final <= q7_final;
      q8_tag <= q7_tag;
      q8_sum <= (q7_first ? 22'd2 : q8_sum) + 22'(q7_sum);
      q8_held <= held_sum;
    end
  end

  // offset accumulators
  logic [21:0] offset_sum;
  logic block_done;

  assign offset_sum = q8_held + 22'(q8_sum[21:2]);
  assign block_done = q8_valid && q8_final;

  for (genvar l = 0; l < LANES; l++) begin : g_sum
    always_ff @(posedge clk) begin
      if (core_rst) begin
        lane_sum[l] <= 22'd0;
      end else if (block_done && q8_tag.lane == LANE_BITS'(l)) begin
        lane_sum[l] <= q8_tag.last_block ? 22'd0 : offset_sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sv_valid <= 1'b0;
    end else begin
      sv_valid <= block_done && q8_tag.last_block;
    end
  end

  always_ff @(posedge clk) begin
    if (block_done && q8_tag.last_block) begin
      sv_index <= q8_tag.index;
      sv_cu <= q8_tag.cu;
      sv_satd <= offset_sum;
    end
  end

endmodule
