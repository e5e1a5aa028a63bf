// Sequencer: takes descriptors into CU slots, turns each candidate into jobs and dispatches them to the lanes.
//
// Candidate k = 2m + c of CU m uses reference set k mod 2 = c, so we keep one candidate record for each
// set. The current record runs its base tiles, step-2 offsets and step-3 offsets, and the other record
// (the next candidate) may run its step-2 offsets meanwhile. Counters of granted last reads and writes,
// reported by the lanes, give the dependences and the release of each set. Offsets are computed ahead
// into four head registers (two steps of each record), and the jobs a cycle before they are dispatched.
module mmvd_seq
  import mmvd_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst,

  // descriptors from the input stage
  input  logic                 desc_valid,
  input  logic [255:0]         desc_data,
  output logic                 desc_ready,

  // reference sets and original copies
  input  logic [1:0]           set_full,
  output logic [1:0]           set_release,
  input  logic [1:0]           copy_ready,

  // cost unit
  output logic                 cu_start,
  output logic                 cu_start_slot,
  output logic [7:0]           cu_start_tag,
  output logic                 cu_start_error,
  input  logic [1:0]           cu_retire,

  // lanes
  output logic [LANES-1:0]     job_valid,
  output job_t                 job [LANES],
  input  logic [LANES-1:0]     job_ready,
  input  logic [LANES-1:0]     reads_done,
  input  logic [LANES-1:0]     reads_done_cand,
  input  logic [LANES-1:0]     reads_done_ref,
  input  logic [LANES-1:0]     reads_done_filt,
  input  logic [LANES-1:0]     writes_done,
  input  logic [LANES-1:0]     writes_done_cand
);

  typedef struct packed {
    logic [1:0]        pred;
    logic              scaled;
    logic signed [9:0] ratio;
    logic [1:0]        px0;
    logic [1:0]        py0;
    logic [1:0]        px1;
    logic [1:0]        py1;
  } cand_t;

  typedef enum logic [1:0] {
    REC_EMPTY = 2'd0,
    REC_LOADED = 2'd1,
    REC_DONE = 2'd2
  } rec_state_t;

  typedef struct packed {
    logic [1:0]        px0;
    logic [1:0]        py0;
    logic signed [6:0] ix0;
    logic signed [6:0] iy0;
    logic [1:0]        px1;
    logic [1:0]        py1;
    logic signed [6:0] ix1;
    logic signed [6:0] iy1;
    logic              whole1;
  } head_t;

  localparam int COUNT_BITS = 5;

  // ------------------------------------------------------------------------------------------------
  // descriptor intake and CU slots

  logic         next_slot;
  logic [1:0]   slot_busy;
  logic         hold_valid;
  logic         hold_first;
  logic         hold_refused;
  logic         hold_slot;
  logic         hold_w16;
  logic         hold_h16;
  cand_t        hold_cand [2];
  logic [1:0]   refuse_pending;
  logic [1:0][7:0] refuse_tag;
  logic [1:0][1:0] refuse_released;
  logic [1:0]   refuse_ready;
  logic         refuse_slot;
  logic         desc_refused;
  logic         take;
  logic         refuse_start;
  logic [1:0]   load;
  logic [119:0] desc_field [2];
  cand_t        desc_cand [2];
  logic [1:0]   desc_cand_refused;
  logic         unused_desc;

  // descriptor fields
  assign desc_field[0] = desc_data[135:16];
  assign desc_field[1] = desc_data[255:136];

  for (genvar c = 0; c < 2; c++) begin : g_decode
    logic signed [15:0] ratio;
    logic               out_of_range;

    assign ratio = desc_field[c][23:8];
    assign out_of_range = ratio < -16'sd256 || ratio > 16'sd256;
    assign desc_cand_refused[c] = desc_field[c][1:0] == 2'd0 || (desc_field[c][1:0] == 2'd3 && desc_field[c][2] && out_of_range);
    assign desc_cand[c].pred = desc_field[c][1:0];
    assign desc_cand[c].scaled = desc_field[c][2];
    assign desc_cand[c].ratio = ratio[9:0];
    assign desc_cand[c].px0 = desc_field[c][25:24];
    assign desc_cand[c].py0 = desc_field[c][41:40];
    assign desc_cand[c].px1 = desc_field[c][57:56];
    assign desc_cand[c].py1 = desc_field[c][73:72];
  end

  // reserved fields and the upper motion-vector bits are not read
  assign unused_desc = ^{desc_data[15:10], desc_field[0][119:74], desc_field[0][71:58], desc_field[0][55:42],
                         desc_field[0][39:26], desc_field[0][7:3], desc_field[1][119:74], desc_field[1][71:58],
                         desc_field[1][55:42], desc_field[1][39:26], desc_field[1][7:3]};

  assign desc_refused = |desc_cand_refused;

  // desc_ready is a register, so that the input stage's pointer logic does not wait for ours
  assign take = desc_ready && desc_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= !hold_valid && !slot_busy[next_slot] && !take && refuse_ready == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      next_slot <= 1'b0;
      slot_busy <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take && next_slot == s[0]) begin
          slot_busy[s] <= 1'b1;
        end else if (cu_retire[s]) begin
          slot_busy[s] <= 1'b0;
        end
      end
      if (take) begin
        next_slot <= !next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      hold_valid <= 1'b0;
      hold_first <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
      hold_first <= 1'b0;
    end else if (load[1]) begin
      hold_valid <= 1'b0;
    end else if (load[0]) begin
      hold_first <= 1'b1;
    end
  end

  // The data registers follow the input while desc_ready is high, so they hold the taken descriptor
  // without waiting for desc_valid, which arrives late from the input stage.
  always_ff @(posedge clk) begin
    if (desc_ready) begin
      hold_refused <= desc_refused;
      hold_slot <= next_slot;
      hold_w16 <= desc_data[8];
      hold_h16 <= desc_data[9];
      hold_cand[0] <= desc_cand[0];
      hold_cand[1] <= desc_cand[1];
    end
  end

  // A refused CU starts in the cost unit only once both its sets have been released and its original
  // copy is ready, so that its result cannot retire the slot before its rows have been consumed. Later
  // descriptors are taken meanwhile, so each slot keeps its own refused start, and the start waits for
  // a cycle with desc_ready low, which it forces, because a take loads the start registers.
  for (genvar s = 0; s < 2; s++) begin : g_refuse
    assign refuse_ready[s] = refuse_pending[s] && refuse_released[s] == 2'b11 && copy_ready[s];

    always_ff @(posedge clk) begin
      if (core_rst) begin
        refuse_pending[s] <= 1'b0;
      end else if (take && desc_refused && next_slot == 1'(s)) begin
        refuse_pending[s] <= 1'b1;
      end else if (refuse_start && refuse_slot == 1'(s)) begin
        refuse_pending[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (desc_ready && next_slot == 1'(s)) begin
        refuse_tag[s] <= desc_data[7:0];
      end
    end
  end

  assign refuse_slot = !refuse_ready[0];
  assign refuse_start = refuse_ready != 2'b00 && !desc_ready;

  // one original copy is ready at a time
  one_refused_start: assert property (@(posedge clk) disable iff (core_rst !== 1'b0) refuse_ready != 2'b11);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      cu_start <= 1'b0;
    end else begin
      cu_start <= (take && !desc_refused) || refuse_start;
    end
  end

  always_ff @(posedge clk) begin
    if (refuse_start) begin
      cu_start_slot <= refuse_slot;
      cu_start_tag <= refuse_tag[refuse_slot];
      cu_start_error <= 1'b1;
    end else if (desc_ready) begin
      cu_start_slot <= next_slot;
      cu_start_tag <= desc_data[7:0];
      cu_start_error <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // candidate records, one a set

  rec_state_t             rec_state [2];
  logic                   rec_slot [2];
  logic                   rec_w16 [2];
  logic                   rec_h16 [2];
  logic                   rec_refused [2];
  cand_t                  rec_cand [2];
  logic [4:0]             rec_tile [2];
  logic                   rec_tiles_done [2];
  logic [2:0]             rec_step2 [2];
  logic                   rec_step2_done [2];
  logic [4:0]             rec_step3 [2];
  logic                   rec_step3_done [2];
  logic [23:0]            rec_pending3 [2];
  logic [23:0]            rec_fraction [2];
  logic                   rec_released [2];
  logic [1:0]             rec_bi;
  logic [1:0]             rec_list;
  logic [1:0]             rec_finish;
  logic [1:0]             release_now;
  logic                   current;
  logic                   next;

  assign next = !current;

  for (genvar p = 0; p < 2; p++) begin : g_rec_flags
    assign rec_bi[p] = rec_cand[p].pred == 2'd3;
    assign rec_list[p] = rec_cand[p].pred == 2'd2;
  end

  // Step-3 job j (distance j / 4 + 2, a minus direction when j is odd) filters list 1 when the
  // scaled offset is not a multiple of 4. With o0 = +-(1 << dist) the product p = o0 * ratio has its
  // low bits in the low eight bits of +-ratio, and only p[9:7] and a tie (p[7:0] = 0x80 with p
  // positive, which rounds down) decide the offset modulo 4.
  logic [23:0] fraction [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [7:0] ratio_low;
      logic [7:0] ratio_negated;
      logic [9:0] product;
      logic       tie;
      ratio_low = rec_cand[p].ratio[7:0];
      ratio_negated = -ratio_low;
      for (int j = 0; j < 24; j++) begin
        if (j % 2 == 1) begin
          product = {2'b00, ratio_negated} << (j / 4 + 2);
        end else begin
          product = {2'b00, ratio_low} << (j / 4 + 2);
        end
        tie = product[7:0] == 8'h80 && rec_cand[p].ratio[9] == (j % 2 == 1);
        if (tie) begin
          fraction[p][j] = product[9:8] != 2'd0;
        end else begin
          fraction[p][j] = product[9:8] + {1'b0, product[7]} != 2'd0;
        end
      end
    end
  end

  assign load[0] = hold_valid && !hold_first && rec_state[0] == REC_EMPTY;
  assign load[1] = hold_valid && hold_first && rec_state[1] == REC_EMPTY;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (load[p]) begin
        rec_slot[p] <= hold_slot;
        rec_w16[p] <= hold_w16;
        rec_h16[p] <= hold_h16;
        rec_refused[p] <= hold_refused;
        rec_cand[p] <= hold_cand[p];
      end
      rec_fraction[p] <= rec_bi[p] && rec_cand[p].scaled ? fraction[p] : 24'd0;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // counters of outstanding work

  logic [LANES-1:0]      done_read;
  logic [LANES-1:0]      done_cand;
  logic [LANES-1:0]      done_ref;
  logic [LANES-1:0]      done_filt;
  logic [LANES-1:0]      done_write;
  logic [LANES-1:0]      done_write_cand;
  logic [COUNT_BITS-1:0] ref_count [2];
  logic [COUNT_BITS-1:0] filt_count [2];
  logic [COUNT_BITS-1:0] write_count [2];
  logic [COUNT_BITS-1:0] ref_done [2];
  logic [COUNT_BITS-1:0] filt_done [2];
  logic [COUNT_BITS-1:0] write_done [2];
  logic [COUNT_BITS-1:0] ref_add [2];
  logic [COUNT_BITS-1:0] filt_add [2];
  logic [COUNT_BITS-1:0] write_add [2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      done_read <= '0;
      done_write <= '0;
    end else begin
      done_read <= reads_done;
      done_write <= writes_done;
    end
  end

  always_ff @(posedge clk) begin
    done_cand <= reads_done_cand;
    done_ref <= reads_done_ref;
    done_filt <= reads_done_filt;
    done_write_cand <= writes_done_cand;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ref_done[p] = '0;
      filt_done[p] = '0;
      write_done[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (done_read[l] && done_ref[l] && done_cand[l] == p[0]) begin
          ref_done[p] = ref_done[p] + 1'b1;
        end
        if (done_read[l] && done_filt[l] && done_cand[l] == p[0]) begin
          filt_done[p] = filt_done[p] + 1'b1;
        end
        if (done_write[l] && done_write_cand[l] == p[0]) begin
          write_done[p] = write_done[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int p = 0; p < 2; p++) begin
        ref_count[p] <= '0;
        filt_count[p] <= '0;
        write_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        ref_count[p] <= ref_count[p] + ref_add[p] - ref_done[p];
        filt_count[p] <= filt_count[p] + filt_add[p] - filt_done[p];
        write_count[p] <= write_count[p] + write_add[p] - write_done[p];
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // offset heads: head 2p + 0 is record p's next step-2 offset, 2p + 1 its next step-3 offset

  logic [3:0]      head_valid;
  logic [3:0]      head_busy;
  head_t           head [4];
  logic [3:0]      head_want;
  logic [3:0]      head_used;
  logic            request_pick;
  logic [1:0]      request_head;
  logic            request_valid;
  logic [1:0]      request_tag;
  cand_t           request_cand;
  logic [2:0]      request_dist;
  logic [1:0]      request_dir;
  logic            result_valid;
  logic [1:0]      result_tag;
  head_t           result;

  for (genvar p = 0; p < 2; p++) begin : g_head_want
    assign head_want[2*p] = rec_state[p] == REC_LOADED && !rec_step2_done[p] && !head_valid[2*p] && !head_busy[2*p];
    assign head_want[2*p+1] = rec_state[p] == REC_LOADED && !rec_step3_done[p] && !head_valid[2*p+1] && !head_busy[2*p+1];
  end

  // refill order: current step 2, current step 3, next step 2, next step 3
  always_comb begin
    request_pick = 1'b1;
    if (head_want[{current, 1'b0}]) begin
      request_head = {current, 1'b0};
    end else if (head_want[{current, 1'b1}]) begin
      request_head = {current, 1'b1};
    end else if (head_want[{next, 1'b0}]) begin
      request_head = {next, 1'b0};
    end else begin
      request_head = {next, 1'b1};
      request_pick = head_want[{next, 1'b1}];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_pick;
    end
  end

  always_ff @(posedge clk) begin
    request_tag <= request_head;
    request_cand <= rec_cand[request_head[1]];
    if (request_head[0]) begin
      request_dist <= 3'(rec_step3[request_head[1]][4:2]) + 3'd2;
      request_dir <= rec_step3[request_head[1]][1:0];
    end else begin
      request_dist <= {2'b00, rec_step2[request_head[1]][2]};
      request_dir <= rec_step2[request_head[1]][1:0];
    end
  end

  mmvd_offset_gen #(
    .TAG_BITS(2)
  ) u_offset_gen (
    .clk(clk),
    .core_rst(core_rst),
    .in_valid(request_valid),
    .in_tag(request_tag),
    .in_pred(request_cand.pred),
    .in_scaled(request_cand.scaled),
    .in_ratio(request_cand.ratio),
    .in_px0(request_cand.px0),
    .in_py0(request_cand.py0),
    .in_px1(request_cand.px1),
    .in_py1(request_cand.py1),
    .in_dist(request_dist),
    .in_dir(request_dir),
    .out_valid(result_valid),
    .out_tag(result_tag),
    .out_px0(result.px0),
    .out_py0(result.py0),
    .out_ix0(result.ix0),
    .out_iy0(result.iy0),
    .out_px1(result.px1),
    .out_py1(result.py1),
    .out_ix1(result.ix1),
    .out_iy1(result.iy1),
    .out_whole1(result.whole1)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head_valid <= '0;
      head_busy <= '0;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (request_pick && request_head == h[1:0]) begin
          head_busy[h] <= 1'b1;
        end else if (result_valid && result_tag == h[1:0]) begin
          head_busy[h] <= 1'b0;
        end
        if (result_valid && result_tag == h[1:0]) begin
          head_valid[h] <= 1'b1;
        end else if (head_used[h]) begin
          head_valid[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 4; h++) begin
      if (result_valid && result_tag == h[1:0]) begin
        head[h] <= result;
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // dispatch

  // The four candidate jobs and their conditions are formed a cycle ahead into registers, and a job
  // goes at most every other cycle, so that those registers always include the last dispatch. This
  // keeps the record selection out of the path from the lanes' job_ready to the job registers.

  function automatic job_t offset_job(input logic cand, input logic slot, input logic w16, input logic h16,
                                      input logic bi, input logic list, input head_t offset, input logic step3,
                                      input logic [5:0] index);
    job_t built;
    built = '0;
    built.kind = JOB_OFFSET;
    built.cand = cand;
    built.cu = slot;
    built.index = index;
    built.w16 = w16;
    built.h16 = h16;
    built.a_filter = !step3;
    if (!bi) begin
      built.a_list = list;
      built.a_px = list ? offset.px1 : offset.px0;
      built.a_py = list ? offset.py1 : offset.py0;
      built.a_ix = list ? offset.ix1 : offset.ix0;
      built.a_iy = list ? offset.iy1 : offset.iy0;
    end else if (!step3) begin
      built.kind = JOB_PAIR_PRI;
      built.a_list = 1'b0;
      built.a_px = offset.px0;
      built.a_py = offset.py0;
      built.a_ix = offset.ix0;
      built.a_iy = offset.iy0;
    end else if (offset.whole1) begin
      built.a_list = 1'b0;
      built.a_px = offset.px0;
      built.a_py = offset.py0;
      built.a_ix = offset.ix0;
      built.a_iy = offset.iy0;
      built.b_used = 1'b1;
      built.b_list = 1'b1;
      built.b_ix = offset.ix1;
      built.b_iy = offset.iy1;
    end else begin
      built.a_list = 1'b1;
      built.a_filter = 1'b1;
      built.a_px = offset.px1;
      built.a_py = offset.py1;
      built.a_ix = offset.ix1;
      built.a_iy = offset.iy1;
      built.b_used = 1'b1;
      built.b_list = 1'b0;
      built.b_ix = offset.ix0;
      built.b_iy = offset.iy0;
    end
    return built;
  endfunction

  // the pair's secondary filters list 1
  function automatic job_t secondary_job(input job_t primary, input logic [1:0] px, input logic [1:0] py,
                                         input logic signed [6:0] ix, input logic signed [6:0] iy);
    job_t built;
    built = primary;
    built.kind = JOB_PAIR_SEC;
    built.a_list = 1'b1;
    built.a_px = px;
    built.a_py = py;
    built.a_ix = ix;
    built.a_iy = iy;
    return built;
  endfunction

  logic [LANES-1:0]     free;
  logic [LANE_BITS-1:0] first_lane;
  logic [LANE_BITS-1:0] second_lane;
  logic                 have_one;
  logic                 have_two;
  logic                 all_copies_done;
  logic                 can_tile;
  logic                 can_step2;
  logic                 can_step3;
  logic                 can_next;
  logic                 ready_tile;
  logic                 ready_step2;
  logic                 ready_step3;
  logic                 ready_next;
  logic                 pair_step2;
  logic                 pair_next;
  logic                 dispatched;
  logic                 go_tile;
  logic                 go_step2;
  logic                 go_step3;
  logic                 go_next;
  logic                 go_pair;
  logic                 dispatch;
  logic [3:0]           tile_position;
  logic                 tile_list;
  job_t                 tile_job;
  job_t                 tile_job_q;
  job_t                 step2_job_q;
  job_t                 step2_second_q;
  job_t                 step3_job_q;
  job_t                 next_job_q;
  job_t                 next_second_q;
  job_t                 first_job;
  job_t                 second_job;
  logic [LANES-1:0]     job_pending;

  logic [LANES-1:0]     first_free;
  logic [LANES-1:0]     second_free;

  // The lanes' job_ready is registered, because it comes across the floorplan. A lane that has just
  // taken a job counts as busy until its registered job_ready has caught up.
  logic [LANES-1:0]     lane_ready;
  logic [LANES-1:0]     lane_taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_ready <= '0;
      lane_taken <= '0;
    end else begin
      lane_ready <= job_ready;
      lane_taken <= job_pending & job_ready;
    end
  end

  // lowest and second lowest free lane, one-hot and as numbers, also a cycle ahead
  logic [LANES-1:0]     first_now;
  logic [LANES-1:0]     rest_now;
  logic [LANES-1:0]     second_now;

  always_comb begin
    free = lane_ready & ~lane_taken & ~job_pending;
    first_now = free & ~(free - 1'b1);
    rest_now = free & ~first_now;
    second_now = rest_now & ~(rest_now - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      first_free <= '0;
      second_free <= '0;
      have_one <= 1'b0;
      have_two <= 1'b0;
    end else begin
      first_free <= first_now;
      second_free <= second_now;
      have_one <= |free;
      have_two <= |rest_now;
    end
  end

  always_comb begin
    first_lane = '0;
    second_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (first_free[l]) begin
        first_lane = first_lane | LANE_BITS'(l);
      end
      if (second_free[l]) begin
        second_lane = second_lane | LANE_BITS'(l);
      end
    end
  end

  // conditions, a cycle ahead
  assign all_copies_done = filt_count[0] == '0 && filt_count[1] == '0;

  assign can_tile = rec_state[current] == REC_LOADED && !rec_tiles_done[current] && set_full[current] && all_copies_done;
  assign can_step2 = rec_state[current] == REC_LOADED && !rec_step2_done[current] && head_valid[{current, 1'b0}]
                     && set_full[current] && copy_ready[rec_slot[current]];
  assign can_step3 = rec_state[current] == REC_LOADED && rec_tiles_done[current] && write_count[current] == '0
                     && !rec_step3_done[current] && head_valid[{current, 1'b1}] && copy_ready[rec_slot[current]];
  assign can_next = rec_state[next] == REC_LOADED && rec_step2_done[current] && !rec_step2_done[next]
                    && head_valid[{next, 1'b0}] && set_full[next] && copy_ready[rec_slot[next]];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ready_tile <= 1'b0;
      ready_step2 <= 1'b0;
      ready_step3 <= 1'b0;
      ready_next <= 1'b0;
      dispatched <= 1'b0;
    end else begin
      ready_tile <= can_tile;
      ready_step2 <= can_step2;
      ready_step3 <= can_step3;
      ready_next <= can_next;
      dispatched <= dispatch;
    end
  end

  // base tile: bi-predicted candidates alternate the lists so that neighbouring lanes use both bank groups
  assign tile_list = rec_bi[current] ? rec_tile[current][0] : rec_list[current];
  assign tile_position = rec_bi[current] ? rec_tile[current][4:1] : rec_tile[current][3:0];

  always_comb begin
    tile_job = '0;
    tile_job.kind = JOB_BASE;
    tile_job.cand = current;
    tile_job.cu = rec_slot[current];
    tile_job.w16 = 1'b1;
    tile_job.h16 = 1'b1;
    tile_job.a_list = tile_list;
    tile_job.a_filter = 1'b1;
    tile_job.a_px = tile_list ? rec_cand[current].px1 : rec_cand[current].px0;
    tile_job.a_py = tile_list ? rec_cand[current].py1 : rec_cand[current].py0;
    case (tile_position)
      4'd1: tile_job.a_ix = 7'sd16;
      4'd2: tile_job.a_ix = -7'sd16;
      4'd3: tile_job.a_ix = 7'sd32;
      4'd4: tile_job.a_ix = -7'sd32;
      default: tile_job.a_ix = 7'sd0;
    endcase
    case (tile_position)
      4'd5: tile_job.a_iy = 7'sd16;
      4'd6: tile_job.a_iy = -7'sd16;
      4'd7: tile_job.a_iy = 7'sd32;
      4'd8: tile_job.a_iy = -7'sd32;
      default: tile_job.a_iy = 7'sd0;
    endcase
  end

  // candidate jobs, a cycle ahead
  always_ff @(posedge clk) begin
    tile_job_q <= tile_job;
    step2_job_q <= offset_job(current, rec_slot[current], rec_w16[current], rec_h16[current], rec_bi[current],
                              rec_list[current], head[{current, 1'b0}], 1'b0, {current, 2'b00, rec_step2[current]});
    step2_second_q <= secondary_job(offset_job(current, rec_slot[current], rec_w16[current], rec_h16[current],
                                               rec_bi[current], rec_list[current], head[{current, 1'b0}], 1'b0,
                                               {current, 2'b00, rec_step2[current]}),
                                    head[{current, 1'b0}].px1, head[{current, 1'b0}].py1, head[{current, 1'b0}].ix1,
                                    head[{current, 1'b0}].iy1);
    step3_job_q <= offset_job(current, rec_slot[current], rec_w16[current], rec_h16[current], rec_bi[current],
                              rec_list[current], head[{current, 1'b1}], 1'b1, {current, 5'(rec_step3[current]) + 5'd8});
    next_job_q <= offset_job(next, rec_slot[next], rec_w16[next], rec_h16[next], rec_bi[next], rec_list[next],
                             head[{next, 1'b0}], 1'b0, {next, 2'b00, rec_step2[next]});
    next_second_q <= secondary_job(offset_job(next, rec_slot[next], rec_w16[next], rec_h16[next], rec_bi[next],
                                              rec_list[next], head[{next, 1'b0}], 1'b0, {next, 2'b00, rec_step2[next]}),
                                   head[{next, 1'b0}].px1, head[{next, 1'b0}].py1, head[{next, 1'b0}].ix1,
                                   head[{next, 1'b0}].iy1);
    pair_step2 <= rec_bi[current];
    pair_next <= rec_bi[next];
  end

  // first job that may start, in order of priority
  always_comb begin
    go_tile = 1'b0;
    go_step2 = 1'b0;
    go_step3 = 1'b0;
    go_next = 1'b0;
    if (!dispatched) begin
      if (ready_tile && have_one) begin
        go_tile = 1'b1;
      end else if (ready_step2 && (pair_step2 ? have_two : have_one)) begin
        go_step2 = 1'b1;
      end else if (ready_step3 && have_one) begin
        go_step3 = 1'b1;
      end else if (ready_next && (pair_next ? have_two : have_one)) begin
        go_next = 1'b1;
      end
    end
  end

  assign dispatch = go_tile || go_step2 || go_step3 || go_next;
  assign go_pair = (go_step2 && pair_step2) || (go_next && pair_next);

  always_comb begin
    if (go_tile) begin
      first_job = tile_job_q;
    end else if (go_step2) begin
      first_job = step2_job_q;
    end else if (go_step3) begin
      first_job = step3_job_q;
    end else begin
      first_job = next_job_q;
    end
    second_job = go_step2 ? step2_second_q : next_second_q;
    if (go_pair) begin
      first_job.partner = second_lane;
    end
    second_job.partner = first_lane;
  end

  for (genvar h = 0; h < 4; h++) begin : g_head_used
    assign head_used[h] = (go_step2 && h == {step2_job_q.cand, 1'b0}) || (go_step3 && h == {step3_job_q.cand, 1'b1})
                          || (go_next && h == {next_job_q.cand, 1'b0});
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      job_pending <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (dispatch && first_free[l]) begin
          job_pending[l] <= 1'b1;
        end else if (go_pair && second_free[l]) begin
          job_pending[l] <= 1'b1;
        end else if (job_ready[l]) begin
          job_pending[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (dispatch && first_free[l]) begin
        job[l] <= first_job;
      end else if (go_pair && second_free[l]) begin
        job[l] <= second_job;
      end
    end
  end

  assign job_valid = job_pending;

  // work added by this cycle's dispatch: base tiles and filtered lists read the reference set, copies
  // the filtered banks
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ref_add[p] = '0;
      filt_add[p] = '0;
      write_add[p] = '0;
      if (go_tile && tile_job_q.cand == p[0]) begin
        ref_add[p] = COUNT_BITS'(1);
        write_add[p] = COUNT_BITS'(1);
      end
      if (go_step2 && step2_job_q.cand == p[0]) begin
        ref_add[p] = pair_step2 ? COUNT_BITS'(2) : COUNT_BITS'(1);
      end
      if (go_step3 && step3_job_q.cand == p[0]) begin
        ref_add[p] = COUNT_BITS'(step3_job_q.a_filter);
        filt_add[p] = COUNT_BITS'(1);
      end
      if (go_next && next_job_q.cand == p[0]) begin
        ref_add[p] = pair_next ? COUNT_BITS'(2) : COUNT_BITS'(1);
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // record progress, release and hand-over

  for (genvar p = 0; p < 2; p++) begin : g_release
    assign release_now[p] = rec_state[p] != REC_EMPTY && !rec_released[p] && set_full[p]
                            && rec_tiles_done[p] && rec_step2_done[p] && ref_count[p] == '0
                            && (rec_pending3[p] & rec_fraction[p]) == 24'd0;
    assign rec_finish[p] = rec_state[p] == REC_LOADED && current == 1'(p) && rec_tiles_done[p]
                           && rec_step2_done[p] && rec_step3_done[p];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      current <= 1'b0;
      set_release <= 2'b00;
      for (int p = 0; p < 2; p++) begin
        refuse_released[p] <= 2'b00;
        rec_state[p] <= REC_EMPTY;
        rec_released[p] <= 1'b0;
        rec_tile[p] <= '0;
        rec_tiles_done[p] <= 1'b0;
        rec_step2[p] <= '0;
        rec_step2_done[p] <= 1'b0;
        rec_step3[p] <= '0;
        rec_step3_done[p] <= 1'b0;
        rec_pending3[p] <= '0;
      end
    end else begin
      if (rec_finish[current]) begin
        current <= !current;
      end
      if (refuse_start) begin
        refuse_released[refuse_slot] <= 2'b00;
      end
      for (int p = 0; p < 2; p++) begin
        set_release[p] <= release_now[p];
        if (release_now[p] && rec_refused[p]) begin
          refuse_released[rec_slot[p]][p] <= 1'b1;
        end
        if (load[p]) begin
          rec_state[p] <= REC_LOADED;
          rec_released[p] <= 1'b0;
          rec_tile[p] <= '0;
          rec_tiles_done[p] <= hold_refused;
          rec_step2[p] <= '0;
          rec_step2_done[p] <= hold_refused;
          rec_step3[p] <= '0;
          rec_step3_done[p] <= hold_refused;
          rec_pending3[p] <= hold_refused ? 24'd0 : 24'hFFFFFF;
        end else begin
          if (rec_finish[p]) begin
            rec_state[p] <= REC_DONE;
          end else if (rec_state[p] == REC_DONE && rec_released[p]) begin
            rec_state[p] <= REC_EMPTY;
          end
          if (release_now[p]) begin
            rec_released[p] <= 1'b1;
          end
        end
      end
      if (go_tile) begin
        rec_tile[tile_job_q.cand] <= rec_tile[tile_job_q.cand] + 1'b1;
        if (rec_tile[tile_job_q.cand] == (rec_bi[tile_job_q.cand] ? 5'd17 : 5'd8)) begin
          rec_tiles_done[tile_job_q.cand] <= 1'b1;
        end
      end
      if (go_step2 || go_next) begin
        rec_step2[first_job.cand] <= rec_step2[first_job.cand] + 1'b1;
        if (rec_step2[first_job.cand] == 3'd7) begin
          rec_step2_done[first_job.cand] <= 1'b1;
        end
      end
      if (go_step3) begin
        rec_step3[step3_job_q.cand] <= rec_step3[step3_job_q.cand] + 1'b1;
        rec_pending3[step3_job_q.cand] <= rec_pending3[step3_job_q.cand] << 1;
        if (rec_step3[step3_job_q.cand] == 5'd23) begin
          rec_step3_done[step3_job_q.cand] <= 1'b1;
        end
      end
    end
  end

endmodule
