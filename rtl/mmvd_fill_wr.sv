// Fill writer. It takes the reference windows from the fill input stage, one 64-bit word a cycle,
// and writes them into the idle reference set: candidate k goes to set k mod 2 once that set has been
// released. Row, word and address are kept as running counters that follow the reference layout
// (bank rotation by (row + word) mod 3, row bases 2, 5 and 2 words apart in the three parts of the cross).
module mmvd_fill_wr (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_ready,

  output logic         fw_valid,
  output logic [3:0]   fw_bank,
  output logic [7:0]   fw_addr,
  output logic [63:0]  fw_data,

  output logic [1:0]   set_full,
  input  logic [1:0]   set_release
);

  localparam logic [6:0] LAST_ROW = 7'd86;
  localparam logic [3:0] ARM_FIRST_WORD = 4'd5;
  localparam logic [3:0] ARM_LAST_WORD = 4'd9;
  localparam logic [3:0] CROSS_LAST_WORD = 4'd14;

  logic       set;
  logic       list;
  logic [6:0] row;
  logic [3:0] word;
  logic       cross_row;
  logic [7:0] row_base;
  logic [2:0] group;
  logic [1:0] group_word;
  logic [1:0] row_phase;
  logic [1:0] word_phase;
  logic [1:0] beat_word;
  logic       emit;
  logic       row_end;
  logic       list_end;
  logic       candidate_end;
  logic [2:0] rotation_sum;
  logic [1:0] rotation;
  logic [3:0] list_bank;
  logic       filled;
  logic       filled_set;
  logic       written;
  logic       written_set;

  assign emit = beat_valid && !set_full[set];
  assign row_end = word == (cross_row ? CROSS_LAST_WORD : ARM_LAST_WORD);
  assign list_end = row_end && (row == LAST_ROW);
  assign candidate_end = list_end && list;

  // The last beat of a list carries one word, and its other three are dropped.
  assign beat_ready = emit && ((beat_word == 2'd3) || list_end);

  // Walk over the window
  always_ff @(posedge clk) begin
    if (core_rst) begin
      set <= 1'b0;
      list <= 1'b0;
      row <= '0;
      word <= ARM_FIRST_WORD;
      cross_row <= 1'b0;
      row_base <= '0;
      group <= '0;
      group_word <= '0;
      row_phase <= '0;
      word_phase <= 2'd2;
      beat_word <= '0;
    end else if (emit) begin
      beat_word <= beat_ready ? 2'd0 : beat_word + 2'd1;
      if (list_end) begin
        list <= !list;
        if (list) begin
          set <= !set;
        end
        row <= '0;
        word <= ARM_FIRST_WORD;
        cross_row <= 1'b0;
        row_base <= '0;
        group <= '0;
        group_word <= '0;
        row_phase <= '0;
        word_phase <= 2'd2;
      end else if (row_end) begin
        row <= row + 7'd1;
        row_base <= row_base + (cross_row ? 8'd5 : 8'd2);
        group <= '0;
        group_word <= '0;
        row_phase <= (row_phase == 2'd2) ? 2'd0 : row_phase + 2'd1;
        if (row == 7'd31) begin
          cross_row <= 1'b1;
          word <= '0;
          word_phase <= 2'd0;
        end else if (row == 7'd54) begin
          cross_row <= 1'b0;
          word <= ARM_FIRST_WORD;
          word_phase <= 2'd2;
        end else begin
          word <= cross_row ? 4'd0 : ARM_FIRST_WORD;
          word_phase <= cross_row ? 2'd0 : 2'd2;
        end
      end else begin
        word <= word + 4'd1;
        word_phase <= (word_phase == 2'd2) ? 2'd0 : word_phase + 2'd1;
        group_word <= (group_word == 2'd2) ? 2'd0 : group_word + 2'd1;
        if (group_word == 2'd2) begin
          group <= group + 3'd1;
        end
      end
    end
  end

  // Bank (row + word) mod 3 within the list's three banks
  assign rotation_sum = {1'b0, row_phase} + {1'b0, word_phase};
  assign rotation = (rotation_sum >= 3'd3) ? 2'(rotation_sum - 3'd3) : rotation_sum[1:0];

  always_comb begin
    case ({set, list})
      2'b00: list_bank = 4'd0;
      2'b01: list_bank = 4'd3;
      2'b10: list_bank = 4'd6;
      default: list_bank = 4'd9;
    endcase
  end

  // Write request
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fw_valid <= 1'b0;
    end else begin
      fw_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      fw_bank <= list_bank + {2'b00, rotation};
      fw_addr <= row_base + {5'd0, group};
      fw_data <= beat_data[64 * beat_word +: 64];
    end
  end

  // Set state. The arbiter registers the write request once more before it loads the bank, so a set is
  // full from the second cycle after its last write request; a read granted then comes after the write.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      filled <= 1'b0;
      filled_set <= 1'b0;
      written <= 1'b0;
      written_set <= 1'b0;
    end else begin
      filled <= emit && candidate_end;
      filled_set <= set;
      written <= filled;
      written_set <= filled_set;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_set
    always_ff @(posedge clk) begin
      if (core_rst) begin
        set_full[s] <= 1'b0;
      end else if (written && (written_set == 1'(s))) begin
        set_full[s] <= 1'b1;
      end else if (set_release[s]) begin
        set_full[s] <= 1'b0;
      end
    end

    release_when_full: assert property (@(posedge clk) disable iff (core_rst !== 1'b0)
      set_release[s] |-> set_full[s] && !(written && (written_set == 1'(s))));
  end

endmodule
