// Interpolation lane. A walker turns each job into bank reads, one a cycle from a two-entry request
// queue, with credits so that the six-word input buffer never overflows. Window words are aligned into
// a filter row for the horizontal and vertical filters, and filtered words into copy rows, which are
// held in the two row buffers or streamed straight into the average. The results go to the filtered
// banks (base tiles), to the partner lane (pair secondary) or to the lane's SATD context.
module mmvd_lane
  import mmvd_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic clk,
  input  logic core_rst,
  input  logic scan_en,

  // jobs
  input  logic job_valid,
  input  job_t job,
  output logic job_ready,

  // events
  output logic reads_done,
  output logic reads_done_cand,
  output logic reads_done_ref,
  output logic reads_done_filt,
  output logic writes_done,
  output logic writes_done_cand,

  // bank reads
  output logic rd_valid,
  output logic [4:0] rd_bank,
  output logic [7:0] rd_addr,
  input  logic rd_grant,
  input  logic rd_data_valid,
  input  logic [63:0] rd_data,

  // filtered-bank writes
  output logic wr_valid,
  output logic [2:0] wr_bank,
  output logic [7:0] wr_addr,
  output logic [63:0] wr_data,
  input  logic wr_grant,

  // pair rows, as secondary
  output logic pair_out_valid,
  output logic [255:0] pair_out_row,
  output logic [LANE_BITS-1:0] pair_out_to,
  input  logic pair_out_ready,

  // pair rows, as primary
  input  logic pair_in_valid,
  input  logic [255:0] pair_in_row,
  output logic pair_in_ready,
  output logic [LANE_BITS-1:0] pair_in_from,

  // SATD context
  output logic ctx_valid,
  output logic [159:0] ctx_row,
  output logic ctx_last,
  output logic [5:0] ctx_index,
  output logic ctx_cu,
  output logic ctx_w16,
  output logic ctx_h16,
  input  logic ctx_ready
);

  // Words a lane may have granted and not yet taken from its input buffer: the read latency and
  // the cycle in which the next request is chosen.
  localparam int CREDITS = RD_LATENCY + 1;

  // Destination of a returned word
  localparam logic [1:0] DEST_FILTER = 2'd0;
  localparam logic [1:0] DEST_HELD = 2'd1;
  localparam logic [1:0] DEST_STREAM = 2'd2;

  typedef struct packed {
    logic [1:0] dest;
    logic row_end;
    logic [2:0] shift;
    logic slot;
  } word_tag_t;

  typedef struct packed {
    logic [4:0] bank;
    logic [7:0] addr;
    word_tag_t tag;
    logic job_end;
  } request_t;

  // Word offset of a window or filtered word within its row's addresses
  function automatic logic [2:0] word_offset(input logic [4:0] word, input logic mid, input logic reference);
    logic [2:0] offset;
    if (!mid) begin
      offset = reference ? {2'd0, word >= 5'd8} : {2'd0, word >= 5'd11};
    end else begin
      case (word) inside
        [5'd0 : 5'd2]: offset = 3'd0;
        [5'd3 : 5'd5]: offset = 3'd1;
        [5'd6 : 5'd8]: offset = 3'd2;
        [5'd9 : 5'd11]: offset = 3'd3;
        [5'd12 : 5'd14]: offset = 3'd4;
        [5'd15 : 5'd17]: offset = 3'd5;
        default: offset = 3'd6;
      endcase
    end
    return offset;
  endfunction

  // Address of word 0 of a row: reference rows r (window) or filtered rows f
  function automatic logic [7:0] row_base(input logic [6:0] row, input logic reference);
    logic [7:0] r;
    logic [7:0] base;
    r = {1'b0, row};
    if (r < 8'd32) begin
      base = r <<< 1;
    end else if (reference && r < 8'd55) begin
      base = (r <<< 2) + r - 8'd96;
    end else if (reference) begin
      base = (r <<< 1) + 8'd69;
    end else if (r < 8'd48) begin
      base = (r <<< 3) - r - 8'd160;
    end else begin
      base = (r <<< 1) + 8'd80;
    end
    return base;
  endfunction

  function automatic logic row_mid(input logic [6:0] row, input logic reference);
    return row >= 7'd32 && (reference ? row <= 7'd54 : row <= 7'd47);
  endfunction

  function automatic logic [1:0] mod3(input logic [7:0] value);
    return 2'(value % 8'd3);
  endfunction

  // First word and sample offset of a window span starting at column c
  function automatic logic [3:0] div6(input logic [6:0] c);
    logic [3:0] q;
    case (c) inside
      [7'd0 : 7'd5]: q = 4'd0;
      [7'd6 : 7'd11]: q = 4'd1;
      [7'd12 : 7'd17]: q = 4'd2;
      [7'd18 : 7'd23]: q = 4'd3;
      [7'd24 : 7'd29]: q = 4'd4;
      [7'd30 : 7'd35]: q = 4'd5;
      [7'd36 : 7'd41]: q = 4'd6;
      [7'd42 : 7'd47]: q = 4'd7;
      [7'd48 : 7'd53]: q = 4'd8;
      [7'd54 : 7'd59]: q = 4'd9;
      default: q = 4'd10;
    endcase
    return q;
  endfunction

  function automatic logic [1:0] inc3(input logic [1:0] value);
    return (value == 2'd2) ? 2'd0 : value + 2'd1;
  endfunction

  // Lane clock gate
  logic gclk;
  logic gate_enable;
  logic [1:0] job_count;

  assign gate_enable = core_rst || job_valid || job_count != 2'd0 || reads_done || writes_done;

  mmvd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  // ---------------------------------------------------------------------------------------------
  // Job queue: the head job produces output, the newest job is walked

  // Each entry below has a clock gate of its own. The per-entry stores are packed arrays, so that
  // no reader takes them for one memory written under several clocks.
  job_t [1:0] job_entry;
  logic job_head;
  logic job_tail;
  logic job_accept;
  logic job_pop;

  assign job_accept = job_valid && job_ready;

  // Averaging mode of each entry, decoded at acceptance to keep it off the output stage's path
  logic [1:0] entry_stream;
  logic [1:0] entry_bi;

  for (genvar e = 0; e < 2; e++) begin : g_job
    logic entry_clk;

    mmvd_clock_gate u_clock_gate (
      .clk(gclk),
      .enable(job_accept && job_tail == 1'(e)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      job_entry[e] <= job;
      entry_stream[e] <= job.kind == JOB_OFFSET && !job.a_filter;
      entry_bi[e] <= job.kind == JOB_PAIR_PRI || (job.kind == JOB_OFFSET && job.b_used);
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      job_head <= 1'b0;
      job_tail <= 1'b0;
      job_count <= 2'd0;
    end else begin
      if (job_accept) begin
        job_tail <= !job_tail;
      end
      if (job_pop) begin
        job_head <= !job_head;
      end
      job_count <= job_count + 2'(job_accept) - 2'(job_pop);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Walker: job setup in two cycles, then rows of list A and list B in the job's order

  logic walk_busy;
  logic [1:0] walk_setup;
  logic walk_slot;

  logic walk_a_ref;
  logic walk_two;
  logic walk_wide;
  logic walk_tall;
  logic [4:0] walk_a_rows;

  logic [6:0] a_col;
  logic [6:0] a_row;
  logic [6:0] b_col;
  logic [6:0] b_row;
  logic [4:0] a_first;
  logic [2:0] a_shift;
  logic [2:0] a_words;
  logic [7:0] a_base;
  logic [1:0] a_bank;
  logic [4:0] b_first;
  logic [1:0] b_shift;
  logic [2:0] b_words;
  logic [7:0] b_base;
  logic [1:0] b_bank;
  logic [4:0] a_count;
  logic [3:0] b_count;
  logic walk_turn;

  logic a_mid;
  logic b_mid;
  logic [2:0] a_shift_next;
  logic [1:0] b_shift_next;
  logic [4:0] a_first_next;

  // Current row
  logic cur_valid;
  logic cur_ref;
  logic cur_mid;
  logic [7:0] cur_base;
  logic [4:0] cur_bank;
  logic [1:0] cur_sub;
  logic [4:0] cur_word;
  logic [2:0] cur_index;
  logic [2:0] cur_words;
  logic [2:0] cur_shift;
  logic [1:0] cur_dest;
  logic cur_job_end;
  logic cur_slot;

  logic emit;
  logic cur_ending;
  logic row_load;
  logic load_b;
  logic load_last;
  request_t emit_request;
  logic [4:0] a_group;
  logic [4:0] b_group;

  logic [1:0] queue_count;

  assign walk_a_rows = walk_a_ref ? (walk_tall ? 5'd23 : 5'd15) : (walk_tall ? 5'd16 : 5'd8);

  assign a_mid = row_mid(a_row, walk_a_ref);
  assign b_mid = row_mid(b_row, 1'b0);

  // Span of a row: first word, sample offset and word count
  assign a_first_next = walk_a_ref ? {1'b0, div6(a_col)} : a_col[6:2];
  assign a_shift_next = walk_a_ref ? 3'(a_col - 7'(6 * div6(a_col))) : {1'b0, a_col[1:0]};
  assign b_shift_next = b_col[1:0];

  assign emit = cur_valid && queue_count != 2'd2;
  assign cur_ending = emit && cur_index == cur_words - 3'd1;
  assign row_load = walk_busy && walk_setup == 2'd0 && (!cur_valid || cur_ending);
  assign load_b = walk_turn;
  assign load_last = walk_two ? (load_b && b_count == (walk_tall ? 4'd15 : 4'd7)) : (a_count == walk_a_rows - 5'd1);

  assign job_ready = !walk_busy && job_count != 2'd2;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      walk_busy <= 1'b0;
      walk_setup <= 2'd0;
      walk_slot <= 1'b0;
    end else if (job_accept) begin
      walk_busy <= 1'b1;
      walk_setup <= 2'd2;
      walk_slot <= job_tail;
    end else begin
      if (walk_setup != 2'd0) begin
        walk_setup <= walk_setup - 2'd1;
      end
      if (row_load && load_last) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // Setup and list state. The walked job's fields are taken from the job port at acceptance, and
  // the span and the first address in the two setup cycles that follow.
  always_ff @(posedge gclk) begin
    if (job_accept) begin
      walk_a_ref <= job.kind != JOB_OFFSET || job.a_filter;
      walk_two <= job.kind == JOB_OFFSET && job.b_used;
      walk_wide <= job.kind == JOB_BASE || job.w16;
      walk_tall <= job.kind == JOB_BASE || job.h16;
      if (job.kind != JOB_OFFSET || job.a_filter) begin
        a_group <= 5'(6 * job.cand + 3 * job.a_list);
      end else begin
        a_group <= 5'(FILT_BANK + 3 * job.a_list);
      end
      b_group <= 5'(FILT_BANK + 3 * job.b_list);
      a_col <= 7'(job.a_ix + 7'sd32);
      a_row <= 7'(job.a_iy + 7'sd32);
      b_col <= 7'(job.b_ix + 7'sd32);
      b_row <= 7'(job.b_iy + 7'sd32);
    end else if (walk_setup == 2'd2) begin
      a_first <= a_first_next;
      a_shift <= a_shift_next;
      a_base <= row_base(a_row, walk_a_ref);
      b_first <= b_col[6:2];
      b_shift <= b_shift_next;
      b_base <= row_base(b_row, 1'b0);
    end else if (walk_setup == 2'd1) begin
      if (walk_a_ref) begin
        a_words <= walk_wide ? ((a_shift <= 3'd1) ? 3'd4 : 3'd5) : ((a_shift <= 3'd3) ? 3'd3 : 3'd4);
      end else begin
        a_words <= walk_wide ? ((a_shift == 3'd0) ? 3'd4 : 3'd5) : ((a_shift == 3'd0) ? 3'd2 : 3'd3);
      end
      a_bank <= mod3(8'(a_row) + 8'(a_first));
      b_words <= walk_wide ? ((b_shift == 2'd0) ? 3'd4 : 3'd5) : ((b_shift == 2'd0) ? 3'd2 : 3'd3);
      b_bank <= mod3(8'(b_row) + 8'(b_first));
      a_count <= 5'd0;
      b_count <= 4'd0;
      walk_turn <= 1'b0;
    end else if (row_load) begin
      if (load_b) begin
        b_row <= b_row + 7'd1;
        b_base <= b_base + (b_mid ? 8'd7 : 8'd2);
        b_bank <= inc3(b_bank);
        b_count <= b_count + 4'd1;
        walk_turn <= 1'b0;
      end else begin
        a_row <= a_row + 7'd1;
        a_base <= a_base + (a_mid ? (walk_a_ref ? 8'd5 : 8'd7) : 8'd2);
        a_bank <= inc3(a_bank);
        a_count <= a_count + 5'd1;
        if (walk_two && (!walk_a_ref || a_count >= 5'd7)) begin
          walk_turn <= 1'b1;
        end
      end
    end
  end

  // Row in emission
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      cur_valid <= 1'b0;
    end else if (row_load) begin
      cur_valid <= 1'b1;
    end else if (cur_ending) begin
      cur_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_load) begin
      cur_slot <= walk_slot;
      cur_index <= 3'd0;
      cur_job_end <= load_last;
      if (load_b) begin
        cur_ref <= 1'b0;
        cur_mid <= b_mid;
        cur_base <= b_base;
        cur_bank <= b_group + 5'(b_bank);
        cur_sub <= b_bank;
        cur_word <= b_first;
        cur_words <= b_words;
        cur_shift <= {1'b0, b_shift};
        cur_dest <= walk_a_ref ? DEST_HELD : DEST_STREAM;
      end else begin
        cur_ref <= walk_a_ref;
        cur_mid <= a_mid;
        cur_base <= a_base;
        cur_bank <= a_group + 5'(a_bank);
        cur_sub <= a_bank;
        cur_word <= a_first;
        cur_words <= a_words;
        cur_shift <= a_shift;
        cur_dest <= walk_a_ref ? DEST_FILTER : (walk_two ? DEST_HELD : DEST_STREAM);
      end
    end else if (emit) begin
      cur_index <= cur_index + 3'd1;
      cur_word <= cur_word + 5'd1;
      cur_sub <= inc3(cur_sub);
      cur_bank <= (cur_sub == 2'd2) ? cur_bank - 5'd2 : cur_bank + 5'd1;
    end
  end

  assign emit_request.bank = cur_bank;
  assign emit_request.addr = cur_base + 8'(word_offset(cur_word, cur_mid, cur_ref));
  assign emit_request.tag.dest = cur_dest;
  assign emit_request.tag.row_end = cur_index == cur_words - 3'd1;
  assign emit_request.tag.shift = cur_shift;
  assign emit_request.tag.slot = cur_slot;
  assign emit_request.job_end = cur_job_end && cur_index == cur_words - 3'd1;

  // ---------------------------------------------------------------------------------------------
  // Request queue and credits. The request is presented from queue_head, and the choice of the
  // next one is a 2:1 select on rd_grant between values prepared from registers. Everything else
  // that follows a grant (credits, the word's tag, the read event) works from the grant registered
  // one cycle later, which keeps rd_grant's load small.

  request_t queue_head;
  request_t queue_next;
  request_t head_if_granted;
  request_t head_if_refused;
  logic present_if_granted;
  logic present_if_refused;
  logic granted;
  word_tag_t granted_tag;
  logic granted_end;
  logic [2:0] outstanding;
  logic [2:0] in_use;
  logic [2:0] in_use_after_pop;
  logic word_pop;

  assign head_if_granted = (queue_count == 2'd2) ? queue_next : emit_request;
  assign head_if_refused = (queue_count != 2'd0) ? queue_head : emit_request;
  // The credit limits are compared before the pop, which comes late, and the pop picks the result.
  assign in_use = outstanding + 3'(granted);
  assign in_use_after_pop = in_use - 3'(word_pop);
  assign present_if_granted = (queue_count == 2'd2 || emit) && (word_pop ? in_use < 3'(CREDITS) : in_use < 3'(CREDITS - 1));
  assign present_if_refused = (queue_count != 2'd0 || emit) && (word_pop ? in_use <= 3'(CREDITS) : in_use < 3'(CREDITS));

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      rd_valid <= 1'b0;
      queue_count <= 2'd0;
      granted <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      rd_valid <= rd_grant ? present_if_granted : present_if_refused;
      queue_count <= queue_count + 2'(emit) - 2'(rd_grant);
      granted <= rd_grant;
      outstanding <= in_use_after_pop;
    end
  end

  always_ff @(posedge gclk) begin
    queue_head <= rd_grant ? head_if_granted : head_if_refused;
    granted_tag <= queue_head.tag;
    granted_end <= queue_head.job_end;
    if (emit && queue_count == 2'd1) begin
      queue_next <= emit_request;
    end
  end

  assign rd_bank = queue_head.bank;
  assign rd_addr = queue_head.addr;

  // Read events
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      reads_done <= 1'b0;
    end else begin
      reads_done <= granted && granted_end;
    end
  end

  always_ff @(posedge gclk) begin
    if (granted && granted_end) begin
      reads_done_cand <= job_entry[granted_tag.slot].cand;
      reads_done_ref <= job_entry[granted_tag.slot].kind != JOB_OFFSET || job_entry[granted_tag.slot].a_filter;
      reads_done_filt <= job_entry[granted_tag.slot].kind == JOB_OFFSET && (!job_entry[granted_tag.slot].a_filter || job_entry[granted_tag.slot].b_used);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Input buffer: tags are written after the grant, data on return, in the same slot order. The
  // slot pointers are one-hot and the empty flag is a register, which keeps the read short.

  logic [CREDITS-1:0][63:0] buffer_data;
  word_tag_t [CREDITS-1:0] buffer_tag;
  logic [CREDITS-1:0] tag_write;
  logic [CREDITS-1:0] data_write;
  logic [CREDITS-1:0] buffer_read;
  logic [2:0] arrived;
  logic [2:0] arrived_next;
  logic buffer_empty;

  logic word_valid;
  logic [63:0] word_data;
  word_tag_t word_tag;
  logic [2:0] word_index;

  function automatic logic [CREDITS-1:0] next_slot(input logic [CREDITS-1:0] slot);
    return {slot[CREDITS-2:0], slot[CREDITS-1]};
  endfunction

  assign word_valid = !buffer_empty || rd_data_valid;
  assign arrived_next = arrived + 3'(rd_data_valid) - 3'(word_pop);

  always_comb begin
    word_data = buffer_empty ? rd_data : '0;
    word_tag = '0;
    for (int e = 0; e < CREDITS; e++) begin
      if (buffer_read[e]) begin
        word_tag = word_tag | buffer_tag[e];
        if (!buffer_empty) begin
          word_data = word_data | buffer_data[e];
        end
      end
    end
  end

  for (genvar e = 0; e < CREDITS; e++) begin : g_buffer
    logic tag_clk;
    logic data_clk;

    mmvd_clock_gate u_tag_gate (
      .clk(gclk),
      .enable(granted && tag_write[e]),
      .test_enable(scan_en),
      .gclk(tag_clk)
    );

    mmvd_clock_gate u_data_gate (
      .clk(gclk),
      .enable(rd_data_valid && data_write[e]),
      .test_enable(scan_en),
      .gclk(data_clk)
    );

    always_ff @(posedge tag_clk) begin
      buffer_tag[e] <= granted_tag;
    end

    always_ff @(posedge data_clk) begin
      buffer_data[e] <= rd_data;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      tag_write <= CREDITS'(1);
      data_write <= CREDITS'(1);
      buffer_read <= CREDITS'(1);
      arrived <= 3'd0;
      buffer_empty <= 1'b1;
      word_index <= 3'd0;
    end else begin
      if (granted) begin
        tag_write <= next_slot(tag_write);
      end
      if (rd_data_valid) begin
        data_write <= next_slot(data_write);
      end
      if (word_pop) begin
        buffer_read <= next_slot(buffer_read);
        word_index <= word_tag.row_end ? 3'd0 : word_index + 3'd1;
      end
      arrived <= arrived_next;
      buffer_empty <= arrived_next == 3'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Head job and its output mode

  logic head_valid;
  logic head_base;
  logic head_sec;
  logic head_pri;
  logic head_offset;
  logic head_wide;
  logic head_tall;
  logic head_vout;
  logic head_held_x;
  logic head_held_y;
  logic head_stream;
  logic [1:0] head_last_group;
  logic [3:0] head_last_row;

  assign head_valid = job_count != 2'd0;
  assign head_base = head_valid && job_entry[job_head].kind == JOB_BASE;
  assign head_sec = head_valid && job_entry[job_head].kind == JOB_PAIR_SEC;
  assign head_pri = head_valid && job_entry[job_head].kind == JOB_PAIR_PRI;
  assign head_offset = head_valid && job_entry[job_head].kind == JOB_OFFSET;
  assign head_wide = job_entry[job_head].kind == JOB_BASE || job_entry[job_head].w16;
  assign head_tall = job_entry[job_head].kind == JOB_BASE || job_entry[job_head].h16;
  assign head_vout = head_valid && !(head_offset && !job_entry[job_head].a_filter);
  assign head_held_x = head_offset && !job_entry[job_head].a_filter && job_entry[job_head].b_used;
  assign head_held_y = head_pri || (head_offset && job_entry[job_head].a_filter && job_entry[job_head].b_used);
  assign head_stream = head_offset && !job_entry[job_head].a_filter;
  assign head_last_group = head_wide ? 2'd3 : 2'd1;
  assign head_last_row = head_tall ? 4'd15 : 4'd7;

  // ---------------------------------------------------------------------------------------------
  // Word consumer: filter words into the row assembly, copy words into groups of four samples

  logic [9:0] assembly [23];
  logic assembly_full;
  logic assembly_slot;
  logic assembly_move;

  logic is_filter_word;
  logic copy_has_group;
  logic [1:0] copy_group_index;
  logic [47:0] copy_prev;
  logic copy_clk;
  logic [63:0] copy_group;
  logic [9:0] rotated [6];

  logic held_accept;
  logic stream_accept;
  logic held_write;
  logic stream_take;

  logic [1:0] row_full;
  logic row_write;
  logic row_read;

  logic out_done;
  logic pq_space;
  logic [1:0][39:0] pq_pred;
  logic [1:0][1:0] pq_group;
  logic [1:0] pq_end;
  logic [1:0] pq_last;
  logic [1:0] pq_count_q;
  logic pq_write;
  logic pq_read;
  logic pq_push;
  logic pq_pop;

  assign is_filter_word = word_tag.dest == DEST_FILTER;
  assign copy_has_group = word_tag.shift == 3'd0 || word_index != 3'd0;
  assign copy_group_index = 2'(word_index - ((word_tag.shift == 3'd0) ? 3'd0 : 3'd1));

  assign held_accept = head_offset && !row_full[row_write];
  assign stream_accept = head_stream && !out_done && word_tag.slot == job_head && pq_space && (!head_held_x || row_full[row_read]);

  always_comb begin
    if (!word_valid) begin
      word_pop = 1'b0;
    end else if (is_filter_word) begin
      word_pop = !assembly_full || assembly_move;
    end else if (!copy_has_group) begin
      word_pop = 1'b1;
    end else if (word_tag.dest == DEST_HELD) begin
      word_pop = held_accept;
    end else begin
      word_pop = stream_accept;
    end
  end

  assign held_write = word_pop && !is_filter_word && copy_has_group && word_tag.dest == DEST_HELD;
  assign stream_take = word_pop && !is_filter_word && copy_has_group && word_tag.dest == DEST_STREAM;

  // Four filtered samples from the previous and the current word, by the row's offset
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      copy_group[16*m +: 16] = word_data[16*m +: 16];
      for (int s = 1; s < 4; s++) begin
        if (word_tag.shift[1:0] == 2'(s)) begin
          copy_group[16*m +: 16] = (m + s < 4) ? copy_prev[16*(m+s-1) +: 16] : word_data[16*(m+s-4) +: 16];
        end
      end
    end
  end

  mmvd_clock_gate u_copy_gate (
    .clk(gclk),
    .enable(word_pop && !is_filter_word),
    .test_enable(scan_en),
    .gclk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_prev <= word_data[63:16];
  end

  // Window word rotated so that sample j of the row always takes rotated sample j mod 6
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      rotated[m] = word_data[10*m +: 10];
      for (int s = 1; s < 6; s++) begin
        if (word_tag.shift == 3'(s)) begin
          rotated[m] = word_data[10*((m+s)%6) +: 10];
        end
      end
    end
  end

  for (genvar j = 0; j < 23; j++) begin : g_assembly
    logic sample_clk;

    mmvd_clock_gate u_clock_gate (
      .clk(gclk),
      .enable(word_pop && is_filter_word && 3'((5'(j) + 5'(word_tag.shift)) / 5'd6) == word_index),
      .test_enable(scan_en),
      .gclk(sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      assembly[j] <= rotated[j % 6];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Filter pipeline: the row register feeds the horizontal filter a group of four outputs a cycle,
  // the seven-row buffer and the new group feed the vertical filter. All stages move together.

  logic filter_advance;
  logic vout_take;

  logic [9:0] hrow [23];
  logic hrow_valid;
  logic [1:0] hrow_group;
  logic hrow_slot;
  logic hrow_out;
  logic [1:0] hrow_px;
  logic [1:0] hrow_py;
  logic hrow_wide;
  logic [4:0] row_count;
  logic [4:0] assembly_rows;

  logic hrow_clk;
  logic advance_clk;
  logic rows_clk;

  logic [109:0] hfilt_samples;
  logic [59:0] hfilt_result;
  logic [59:0] seven_rows [28];
  logic [479:0] vfilt_rows;
  logic [63:0] vfilt_result;

  // Tags of the four stages: hfilt first and second, vfilt first and second
  logic [3:0] stage_valid;
  logic [3:0] stage_slot;
  logic [1:0] stage_out;
  logic [1:0] stage_py [2];
  logic [1:0] stage_wide;
  logic [1:0] stage_group [4];

  assign assembly_rows = (job_entry[assembly_slot].kind == JOB_BASE || job_entry[assembly_slot].h16) ? 5'd23 : 5'd15;
  assign assembly_move = assembly_full && (!hrow_valid || (filter_advance && hrow_group == 2'd3));

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      assembly_full <= 1'b0;
      hrow_valid <= 1'b0;
      row_count <= 5'd0;
    end else begin
      if (word_pop && is_filter_word && word_tag.row_end) begin
        assembly_full <= 1'b1;
      end else if (assembly_move) begin
        assembly_full <= 1'b0;
      end
      if (assembly_move) begin
        hrow_valid <= 1'b1;
        row_count <= (row_count == assembly_rows - 5'd1) ? 5'd0 : row_count + 5'd1;
      end else if (filter_advance && hrow_valid && hrow_group == 2'd3) begin
        hrow_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (word_pop && is_filter_word && word_tag.row_end) begin
      assembly_slot <= word_tag.slot;
    end
  end

  mmvd_clock_gate u_hrow_gate (
    .clk(gclk),
    .enable(assembly_move || (filter_advance && hrow_valid)),
    .test_enable(scan_en),
    .gclk(hrow_clk)
  );

  always_ff @(posedge hrow_clk) begin
    if (assembly_move) begin
      hrow <= assembly;
    end else begin
      for (int j = 0; j < 19; j++) begin
        hrow[j] <= hrow[j + 4];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (assembly_move) begin
      hrow_group <= 2'd0;
      hrow_slot <= assembly_slot;
      hrow_out <= row_count >= 5'd7;
      hrow_px <= job_entry[assembly_slot].a_px;
      hrow_py <= job_entry[assembly_slot].a_py;
      hrow_wide <= job_entry[assembly_slot].kind == JOB_BASE || job_entry[assembly_slot].w16;
    end else if (filter_advance && hrow_valid) begin
      hrow_group <= hrow_group + 2'd1;
    end
  end

  always_comb begin
    for (int j = 0; j < 11; j++) begin
      hfilt_samples[10*j +: 10] = hrow[j];
    end
  end

  mmvd_clock_gate u_advance_gate (
    .clk(gclk),
    .enable(filter_advance),
    .test_enable(scan_en),
    .gclk(advance_clk)
  );

  mmvd_hfilt u_hfilt (
    .clk(advance_clk),
    .phase(hrow_px),
    .samples(hfilt_samples),
    .result(hfilt_result)
  );

  // Seven rows of h + 8192, a group of four a stage. The flip-flops have an inverted output
  // only, so every other stage holds the complement and the shift needs no inverters. The stages
  // read by the filter (27 - 4k) all hold the complement.
  mmvd_clock_gate u_rows_gate (
    .clk(gclk),
    .enable(filter_advance && stage_valid[1]),
    .test_enable(scan_en),
    .gclk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int i = 0; i < 27; i++) begin
      seven_rows[i] <= ~seven_rows[i + 1];
    end
    seven_rows[27] <= hfilt_result;
  end

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      vfilt_rows[60*k +: 60] = ~seven_rows[4*k];
    end
    vfilt_rows[479:420] = hfilt_result;
  end

  mmvd_vfilt u_vfilt (
    .clk(advance_clk),
    .phase(stage_py[1]),
    .rows(vfilt_rows),
    .result(vfilt_result)
  );

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      stage_valid <= 4'd0;
    end else if (filter_advance) begin
      stage_valid[0] <= hrow_valid;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1] && stage_out[1] && (stage_wide[1] || !stage_group[1][1]);
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge advance_clk) begin
    stage_slot <= {stage_slot[2:0], hrow_slot};
    stage_out <= {stage_out[0], hrow_out};
    stage_wide <= {stage_wide[0], hrow_wide};
    stage_py[0] <= hrow_py;
    stage_py[1] <= stage_py[0];
    stage_group[0] <= hrow_group;
    stage_group[1] <= stage_group[0];
    stage_group[2] <= stage_group[1];
    stage_group[3] <= stage_group[2];
  end

  assign filter_advance = !stage_valid[3] || vout_take;

  // ---------------------------------------------------------------------------------------------
  // Row buffers: held copy rows and pair rows in turn, a pair secondary's output row, or a base
  // tile's write queue (row 0, one entry a group)

  logic [1:0][255:0] row_buffer_n;
  logic [63:0] group_bus;
  logic [63:0] held_group;
  logic [1:0] out_group;
  logic [3:0] out_row;
  logic out_take;
  logic sec_full;
  logic [3:0] ring_full;
  logic [4:0] pair_count;
  logic pair_take;
  logic [1:0] held_write_group;

  assign held_write_group = copy_group_index;
  assign group_bus = (head_base || head_sec) ? vfilt_result : copy_group;
  assign held_group = ~row_buffer_n[row_read][64*out_group +: 64];
  assign pair_take = pair_in_valid && pair_in_ready;

  assign pair_in_ready = head_pri && !row_full[row_write] && pair_count != {1'b0, head_last_row} + 5'd1;
  assign pair_in_from = job_entry[job_head].partner;

  // A gate a group: a pair row loads all four groups, a held or output group one. The rows are
  // kept inverted, as are the context row and the write data, so that the inverted output of the
  // flip-flops gives the readers and the ports their true value without inverters.
  for (genvar d = 0; d < 2; d++) begin : g_row
    for (genvar g = 0; g < 4; g++) begin : g_group
      logic pair_load;
      logic group_load;
      logic group_clk;

      assign pair_load = pair_take && row_write == 1'(d);
      assign group_load = (held_write && row_write == 1'(d) && held_write_group == 2'(g))
          || (d == 0 && vout_take && (head_base || head_sec) && out_group == 2'(g));

      mmvd_clock_gate u_clock_gate (
        .clk(gclk),
        .enable(pair_load || group_load),
        .test_enable(scan_en),
        .gclk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        row_buffer_n[d][64*g +: 64] <= ~(pair_load ? pair_in_row[64*g +: 64] : group_bus);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      row_full <= 2'd0;
      row_write <= 1'b0;
      row_read <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if ((pair_take || (held_write && word_tag.row_end)) && row_write == 1'(d)) begin
          row_full[d] <= 1'b1;
        end else if (out_take && out_group == head_last_group && (head_held_x || head_held_y) && row_read == 1'(d)) begin
          row_full[d] <= 1'b0;
        end
      end
      if (pair_take || (held_write && word_tag.row_end)) begin
        row_write <= !row_write;
      end
      if (out_take && out_group == head_last_group && (head_held_x || head_held_y)) begin
        row_read <= !row_read;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Output stage of the head job

  logic [63:0] average_first;
  logic [63:0] average_second;
  logic [39:0] average_pred;
  logic head_drained;

  assign pq_space = pq_count_q != 2'd2;

  always_comb begin
    vout_take = 1'b0;
    if (stage_valid[3] && head_vout && stage_slot[3] == job_head && !out_done) begin
      if (head_base) begin
        vout_take = !ring_full[out_group];
      end else if (head_sec) begin
        vout_take = !sec_full;
      end else begin
        vout_take = pq_space && (!head_held_y || row_full[row_read]);
      end
    end
  end

  assign out_take = vout_take || stream_take;

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      out_group <= 2'd0;
      out_row <= 4'd0;
      out_done <= 1'b0;
      pair_count <= 5'd0;
    end else if (job_pop) begin
      out_group <= 2'd0;
      out_row <= 4'd0;
      out_done <= 1'b0;
      pair_count <= 5'd0;
    end else begin
      if (out_take) begin
        if (out_group == head_last_group) begin
          out_group <= 2'd0;
          out_row <= out_row + 4'd1;
          if (out_row == head_last_row) begin
            out_done <= 1'b1;
          end
        end else begin
          out_group <= out_group + 2'd1;
        end
      end
      if (pair_take) begin
        pair_count <= pair_count + 5'd1;
      end
    end
  end

  // Average of two lists or rounding of one
  assign average_first = entry_stream[job_head] ? copy_group : vfilt_result;
  assign average_second = held_group;

  mmvd_biavg u_biavg (
    .bi(entry_bi[job_head]),
    .first(average_first),
    .second(average_second),
    .pred(average_pred)
  );

  // Prediction queue toward the SATD context, two groups deep
  assign pq_push = out_take && !head_base && !head_sec;
  assign pq_pop = pq_count_q != 2'd0 && (!ctx_valid || ctx_ready);

  for (genvar e = 0; e < 2; e++) begin : g_pq
    logic entry_clk;

    mmvd_clock_gate u_clock_gate (
      .clk(gclk),
      .enable(pq_push && pq_write == 1'(e)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pq_pred[e] <= average_pred;
      pq_group[e] <= out_group;
      pq_end[e] <= out_group == head_last_group;
      pq_last[e] <= out_row == head_last_row;
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      pq_count_q <= 2'd0;
      pq_write <= 1'b0;
      pq_read <= 1'b0;
      ctx_valid <= 1'b0;
    end else begin
      pq_count_q <= pq_count_q + 2'(pq_push) - 2'(pq_pop);
      if (pq_push) begin
        pq_write <= !pq_write;
      end
      if (pq_pop) begin
        pq_read <= !pq_read;
      end
      if (pq_pop && pq_end[pq_read]) begin
        ctx_valid <= 1'b1;
      end else if (ctx_ready) begin
        ctx_valid <= 1'b0;
      end
    end
  end

  logic [159:0] ctx_row_n;

  assign ctx_row = ~ctx_row_n;

  for (genvar g = 0; g < 4; g++) begin : g_ctx
    logic group_clk;

    mmvd_clock_gate u_clock_gate (
      .clk(gclk),
      .enable(pq_pop && pq_group[pq_read] == 2'(g)),
      .test_enable(scan_en),
      .gclk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      ctx_row_n[40*g +: 40] <= ~pq_pred[pq_read];
    end
  end

  always_ff @(posedge gclk) begin
    if (pq_pop) begin
      ctx_last <= pq_last[pq_read];
    end
  end

  assign ctx_index = job_entry[job_head].index;
  assign ctx_cu = job_entry[job_head].cu;
  assign ctx_w16 = job_entry[job_head].w16;
  assign ctx_h16 = job_entry[job_head].h16;

  // Pair secondary's output row
  always_ff @(posedge gclk) begin
    if (core_rst) begin
      sec_full <= 1'b0;
    end else if (vout_take && head_sec && out_group == head_last_group) begin
      sec_full <= 1'b1;
    end else if (pair_out_ready) begin
      sec_full <= 1'b0;
    end
  end

  assign pair_out_valid = sec_full;
  assign pair_out_row = ~row_buffer_n[0];
  assign pair_out_to = job_entry[job_head].partner;

  // ---------------------------------------------------------------------------------------------
  // Base tile writes: row 0 of the row buffers is a queue of four groups, drained into the write
  // request register. The next write is chosen by a 2:1 select on wr_grant.

  logic [1:0] write_setup;
  logic write_ready;
  logic [6:0] write_frow;
  logic [4:0] write_first;
  logic [7:0] write_base;
  logic [1:0] write_bank0;
  logic [1:0] write_group;
  logic [3:0] write_row;
  logic write_mid;
  logic write_load;
  logic write_last;
  logic [4:0] write_word;

  assign write_mid = row_mid(write_frow, 1'b0);
  assign write_word = write_first + 5'(write_group);
  assign write_load = (wr_grant || !wr_valid) && ring_full[write_group] && write_ready;

  always_ff @(posedge gclk) begin
    if (core_rst || job_pop) begin
      write_setup <= 2'd0;
      write_ready <= 1'b0;
    end else if (head_base && !write_ready) begin
      write_setup <= write_setup + 2'd1;
      write_ready <= write_setup == 2'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (head_base && !write_ready && write_setup == 2'd0) begin
      write_frow <= 7'(job_entry[job_head].a_iy + 7'sd32);
      write_first <= 5'(7'(job_entry[job_head].a_ix + 7'sd32) >> 2);
      write_group <= 2'd0;
      write_row <= 4'd0;
    end else if (head_base && !write_ready) begin
      write_base <= row_base(write_frow, 1'b0);
      write_bank0 <= mod3(8'(write_frow) + 8'(write_first));
    end else if (write_load) begin
      write_group <= write_group + 2'd1;
      if (write_group == 2'd3) begin
        write_row <= write_row + 4'd1;
        write_frow <= write_frow + 7'd1;
        write_base <= write_base + (write_mid ? 8'd7 : 8'd2);
        write_bank0 <= inc3(write_bank0);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (core_rst) begin
      ring_full <= 4'd0;
      wr_valid <= 1'b0;
      writes_done <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (vout_take && head_base && out_group == 2'(g)) begin
          ring_full[g] <= 1'b1;
        end else if (write_load && write_group == 2'(g)) begin
          ring_full[g] <= 1'b0;
        end
      end
      wr_valid <= (wr_grant || !wr_valid) ? (ring_full[write_group] && write_ready) : 1'b1;
      writes_done <= wr_grant && write_last;
    end
  end

  logic write_clk;
  logic [63:0] wr_data_n;

  assign wr_data = ~wr_data_n;

  mmvd_clock_gate u_write_gate (
    .clk(gclk),
    .enable(write_load),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data_n <= row_buffer_n[0][64*write_group +: 64];
    wr_bank <= 3'(3 * job_entry[job_head].a_list) + 3'(mod3(8'(write_bank0) + 8'(write_group)));
    wr_addr <= write_base + 8'(word_offset(write_word, write_mid, 1'b0));
    write_last <= write_row == 4'd15 && write_group == 2'd3;
  end

  always_ff @(posedge gclk) begin
    if (wr_grant && write_last) begin
      writes_done_cand <= job_entry[job_head].cand;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Job completion: every output of the head job has left the lane

  always_comb begin
    if (head_base) begin
      head_drained = ring_full == 4'd0 && !wr_valid;
    end else if (head_sec) begin
      head_drained = !sec_full;
    end else begin
      head_drained = pq_count_q == 2'd0 && !ctx_valid;
    end
  end

  assign job_pop = head_valid && out_done && head_drained;

  // A pair never names its own lane as partner.
  always_ff @(posedge gclk) begin
    if (!core_rst && job_accept && (job.kind == JOB_PAIR_PRI || job.kind == JOB_PAIR_SEC)) begin
      assert (32'(job.partner) != ID);
    end
  end

endmodule
