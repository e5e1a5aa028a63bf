// Cost and selection for the two CU slots, and results in CU order.
// A slot latches the ring configuration, tag and error flag of its CU at cu_start. Each offset's
// SATD gets the rate term (lambda * rate[base * 8 + dist] + 128) >> 8 when lambda_enable is set,
// and the slot keeps the lowest (cost, index) pair among the offsets that may compete. Once the
// slot has counted its 64 offsets, or at once for a refused CU, its result goes to the result
// stage, slots taken in turn from slot 0, and cu_retire pulses when the word has been taken.
module mmvd_cost
  import mmvd_pkg::*;
(
  input  logic clk,
  input  logic core_rst,

  // CU start
  input  logic cu_start,
  input  logic cu_start_slot,
  input  logic [7:0] cu_start_tag,
  input  logic cu_start_error,
  input  logic [RING_BITS-1:0] cfg,

  // offset SATD
  input  logic sv_valid,
  input  logic [5:0] sv_index,
  input  logic sv_cu,
  input  logic [21:0] sv_satd,

  // result stage
  output logic res_valid_int,
  output logic [63:0] res_word,
  input  logic res_taken,
  output logic [1:0] cu_retire
);

  localparam logic [23:0] NO_COST = 24'hFFFFFF;

  // slot state
  logic [RING_BITS-1:0] slot_cfg [2];
  logic [7:0] slot_tag [2];
  logic [1:0] slot_error;
  logic [6:0] slot_count [2];
  logic [23:0] best_cost [2];
  logic [5:0] best_index [2];
  logic out_slot;

  // rate and lambda select
  logic [RING_BITS-1:0] sv_cfg;
  logic [3:0] rate_entry;
  logic c1_valid;
  logic [5:0] c1_index;
  logic c1_cu;
  logic [21:0] c1_satd;
  logic c1_compete;
  logic [15:0] c1_lambda;
  logic [7:0] c1_rate;

  assign sv_cfg = slot_cfg[sv_cu];
  assign rate_entry = {sv_index[5], sv_index[4:2]};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= sv_valid;
    end
  end

  // A zero lambda stands for lambda_enable low, since (0 * rate + 128) >> 8 is zero.
  always_ff @(posedge clk) begin
    c1_index <= sv_index;
    c1_cu <= sv_cu;
    c1_satd <= sv_satd;
    c1_compete <= !sv_index[5] || sv_cfg[145];
    c1_lambda <= sv_cfg[144] ? sv_cfg[15:0] : 16'd0;
    c1_rate <= sv_cfg[16 + 8 * rate_entry +: 8];
  end

  // rate product, as two partial products of the rate's halves and their sum
  logic c2_valid;
  logic [5:0] c2_index;
  logic c2_cu;
  logic [21:0] c2_satd;
  logic c2_compete;
  logic [19:0] c2_low;
  logic [19:0] c2_high;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_index <= c1_index;
    c2_cu <= c1_cu;
    c2_satd <= c1_satd;
    c2_compete <= c1_compete;
    c2_low <= 20'(c1_lambda) * 20'(c1_rate[3:0]);
    c2_high <= 20'(c1_lambda) * 20'(c1_rate[7:4]);
  end

  // The stage keeps the product from bit 7 up: adding 128 and dropping eight bits is then the
  // upper 16 bits plus the lowest.
  logic c3_valid;
  logic [5:0] c3_index;
  logic c3_cu;
  logic [21:0] c3_satd;
  logic c3_compete;
  logic [16:0] c3_product;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_index <= c2_index;
    c3_cu <= c2_cu;
    c3_satd <= c2_satd;
    c3_compete <= c2_compete;
    c3_product <= 17'((24'(c2_low) + {c2_high, 4'd0}) >> 7);
  end

  // cost
  logic c4_valid;
  logic [5:0] c4_index;
  logic c4_cu;
  logic c4_compete;
  logic [23:0] c4_cost;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk) begin
    c4_index <= c3_index;
    c4_cu <= c3_cu;
    c4_compete <= c3_compete;
    c4_cost <= 24'(c3_satd) + 24'(c3_product[16:1]) + 24'(c3_product[0]);
  end

  // minimum with the index tie-break
  logic [23:0] held_cost;
  logic [5:0] held_index;
  logic lower;

  assign held_cost = best_cost[c4_cu];
  assign held_index = best_index[c4_cu];
  assign lower = c4_compete && (c4_cost < held_cost || (c4_cost == held_cost && c4_index < held_index));

  // slots
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic start_here;
    logic offset_here;
    logic retire_here;

    assign start_here = cu_start && cu_start_slot == 1'(s);
    assign offset_here = c4_valid && c4_cu == 1'(s);
    assign retire_here = res_taken && out_slot == 1'(s);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        slot_count[s] <= 7'd0;
      end else if (start_here) begin
        slot_count[s] <= cu_start_error ? 7'd64 : 7'd0;
      end else if (retire_here) begin
        slot_count[s] <= 7'd0;
      end else if (offset_here) begin
        slot_count[s] <= slot_count[s] + 7'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        slot_cfg[s] <= cfg;
        slot_tag[s] <= cu_start_tag;
        slot_error[s] <= cu_start_error;
      end
    end

    always_ff @(posedge clk) begin
      if (start_here) begin
        best_cost[s] <= NO_COST;
        best_index[s] <= 6'd0;
      end else if (offset_here && lower) begin
        best_cost[s] <= c4_cost;
        best_index[s] <= c4_index;
      end
    end
  end

  // result in CU order
  assign res_valid_int = slot_count[out_slot][6];
  assign res_word = {24'd0, best_cost[out_slot], 1'b0, slot_error[out_slot], best_index[out_slot], slot_tag[out_slot]};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out_slot <= 1'b0;
      cu_retire <= 2'b00;
    end else begin
      if (res_taken) begin
        out_slot <= !out_slot;
      end
      cu_retire[0] <= res_taken && !out_slot;
      cu_retire[1] <= res_taken && out_slot;
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) sv_valid |-> !slot_count[sv_cu][6]);
  assert property (@(posedge clk) disable iff (core_rst !== 1'b0) c4_valid |-> !slot_count[c4_cu][6]);

endmodule
