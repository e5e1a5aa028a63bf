// Top-level testbench of mmvd_top, checked against the vectors of tests/cases
module mmvd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_BITS = 146;
  localparam int FILL_BEATS = 668;
  localparam int ORG_ROWS = 16;
  localparam int MAX_CUS = 128;
  localparam int MAX_CONFIGS = 16;
  localparam int MAX_GENS = 1024;
  localparam logic [RING_BITS-1:0] RING_RESET = {1'b1, {(RING_BITS-1){1'b0}}};
  localparam realtime NEVER = 1.0e15;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic desc_valid;
  logic desc_ready;
  logic [255:0] desc_data;
  logic fill_valid;
  logic fill_ready;
  logic [255:0] fill_data;
  logic org_valid;
  logic org_ready;
  logic [159:0] org_data;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mmvd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .org_valid(org_valid),
    .org_ready(org_ready),
    .org_data(org_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "";
  string case_dir = "";
  real clk_period = 0.8417;
  real ring_period = 10.0;
  int unsigned seed = 1;
  int lanes = 0;
  int stall_pct = 0;
  int res_stall_pct = 0;
  int timeout_us = 2000;
  int sweep_first = 0;
  int sweep_last = -1;
  int sweep_step = 1;
  string xbad = "";
  string case_root = "tests/cases";
  bit quiet = 1'b0;
  bit xmode = 1'b0;
  bit desc_hold_start = 1'b0;
  bit runahead = 1'b0;
  bit timing = 1'b0;

  // Case vectors
  int num_cus = 0;
  int num_configs = 0;
  int reset_config = -1;
  logic [RING_BITS+1:0] ring_cfg [MAX_CONFIGS];
  logic [255:0] desc_mem [MAX_CUS];
  logic [255:0] fill_mem [MAX_CUS*FILL_BEATS];
  logic [159:0] org_mem [MAX_CUS*ORG_ROWS];
  logic [63:0] expect_mem [MAX_CONFIGS][MAX_CUS];
  logic [7:0] bi16_mem [MAX_CUS];
  logic [63:0] line64 [MAX_CUS];
  logic [31:0] info_mem [2];

  // Clock bookkeeping
  realtime clk_half;
  longint cyc = 0;
  longint ring_cyc = 0;
  realtime clk_last_rise = 0.0;
  realtime ring_last_rise = 0.0;
  realtime ring_half;
  realtime ring_stretch = 0.0;

  // Failure and progress
  realtime last_progress = 0.0;

  task automatic fail(input string message);
    $display("[%0t] CHECK FAILED (%s, case %s): %s", $realtime, test_name, case_name, message);
    $error("%s", message);
    $finish;
  endtask

  function automatic real rand01();
    return real'($urandom_range(999999, 0)) / 1000000.0;
  endfunction

  function automatic realtime clk_rise_after(input realtime t);
    longint n;
    n = longint'($floor((t / clk_half + 1.0) / 2.0)) + 1;
    return (2.0 * n - 1.0) * clk_half;
  endfunction

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clk(input realtime offset);
    #(offset);
    forever begin
      ring_clk = 1'b1;
      #(ring_half);
      ring_clk = 1'b0;
      #(ring_half + ring_stretch);
      ring_stretch = 0.0;
    end
  endtask

  always @(posedge clk) begin
    cyc = cyc + 1;
    clk_last_rise = $realtime;
  end

  // Configuration generations
  //
  // Every ring update (and every ring reset, which loads the holding register with the reset
  // values) makes a generation. A CU may use any generation issued before its result, no older
  // than the one the CU before it used, and no older than the newest one that had surely landed
  // when the sequencer could first take it.

  int gen_count = 0;
  int gen_config [MAX_GENS];
  logic [RING_BITS-1:0] gen_bits [MAX_GENS];
  realtime gen_issue [MAX_GENS];
  realtime gen_landed [MAX_GENS];
  int floor_gen = 0;
  int holding_gen = -1;
  realtime ring_busy_until = 0.0;
  bit core_holds_xfer = 1'b0;

  function automatic bit ring_idle();
    return !core_holds_xfer && $realtime > ring_busy_until;
  endfunction

  function automatic int config_of(input logic [RING_BITS-1:0] bits);
    for (int k = 0; k < num_configs; k++) begin
      if (ring_cfg[k][RING_BITS-1:0] == bits) return k;
    end
    return -1;
  endfunction

  function automatic int new_gen(input logic [RING_BITS-1:0] bits, input realtime issue,
                                 input realtime landed);
    int g;
    if (gen_count >= MAX_GENS) begin
      $display("CHECK FAILED: more than %0d configuration generations", MAX_GENS);
      $finish;
    end
    g = gen_count;
    gen_count = gen_count + 1;
    gen_bits[g] = bits;
    gen_config[g] = config_of(bits);
    gen_issue[g] = issue;
    gen_landed[g] = landed;
    return g;
  endfunction

  // Core streams
  //
  // Sources and sink change their outputs at the falling clk edge and read the array's outputs
  // there too, which are registers and so hold until the next rising edge.

  localparam int DESC = 0;
  localparam int FILL = 1;
  localparam int ORG = 2;

  bit running = 1'b0;
  int epoch = 0;
  int ptr [3];
  int total [3];
  bit hold [3];
  bit valid_q [3];
  bit armed [3];
  int stall [3];
  int stall_left [3];
  int taken [3];
  realtime desc_time [MAX_CUS];
  longint desc_cycle [MAX_CUS];
  int res_count = 0;
  int results_total = 0;
  realtime res_time [MAX_CUS];
  longint res_cycle [MAX_CUS];
  bit res_armed = 1'b0;
  logic [63:0] res_armed_data;
  bit res_stalled = 1'b0;
  logic [63:0] res_stalled_data;
  bit res_force = 1'b0;
  bit res_force_value = 1'b1;
  int res_stall_left = 0;
  longint bi16_max = 0;
  int bi16_pairs = 0;

  assign desc_valid = valid_q[DESC];
  assign fill_valid = valid_q[FILL];
  assign org_valid = valid_q[ORG];
  assign desc_data = desc_mem[ptr[DESC] < MAX_CUS ? ptr[DESC] : 0];
  assign fill_data = fill_mem[ptr[FILL] < MAX_CUS*FILL_BEATS ? ptr[FILL] : 0];
  assign org_data = org_mem[ptr[ORG] < MAX_CUS*ORG_ROWS ? ptr[ORG] : 0];

  function automatic logic ready_of(input int s);
    case (s)
      DESC: return desc_ready;
      FILL: return fill_ready;
      default: return org_ready;
    endcase
  endfunction

  function automatic string stream_name(input int s);
    case (s)
      DESC: return "desc";
      FILL: return "fill";
      default: return "org";
    endcase
  endfunction

  // Scan mode, after which no output is defined until a core reset has acted
  bit scan_quiet = 1'b0;
  int scan_stretches = 0;

  // Core reset bookkeeping
  bit core_rst_seen = 1'b0;
  longint rst_fall_cyc = 0;
  realtime rst_fall_time = 0.0;
  bit rst_fall_late = 1'b0;
  realtime rst_rise_time = 0.0;
  int ring_edges_since_fall = 0;
  bit rst_fall_idle = 1'b0;
  bit awaiting_ready = 1'b0;
  realtime ready_back_time = 0.0;

  // Restart every stream at CU 0, with valid high in the first cycle
  task automatic restart_streams();
    epoch = epoch + 1;
    for (int s = 0; s < 3; s++) begin
      ptr[s] = 0;
      taken[s] = 0;
      armed[s] = 1'b0;
      stall_left[s] = 0;
      valid_q[s] = running && !hold[s] && total[s] > 0;
    end
    res_count = 0;
    res_armed = 1'b0;
    res_stalled = 1'b0;
  endtask

  task automatic beat_moved(input int s);
    if (s == DESC) begin
      desc_time[ptr[s]] = clk_last_rise;
      desc_cycle[ptr[s]] = cyc;
    end
    taken[s] = taken[s] + 1;
    ptr[s] = ptr[s] + 1;
    valid_q[s] = 1'b0;
    last_progress = $realtime;
  endtask

  task automatic drive_source(input int s);
    if (valid_q[s]) return;
    if (!running || hold[s] || ptr[s] >= total[s]) return;
    if (!rst_n) begin
      valid_q[s] = 1'b1;
      return;
    end
    if (stall_left[s] > 0) begin
      stall_left[s] = stall_left[s] - 1;
      return;
    end
    if (stall[s] > 0 && $urandom_range(99, 0) < stall[s]) begin
      stall_left[s] = ($urandom_range(15, 0) == 0) ? $urandom_range(120, 10) : $urandom_range(4, 0);
      return;
    end
    valid_q[s] = 1'b1;
  endtask

  task automatic drive_sink();
    if (res_force) begin
      res_ready = res_force_value;
      return;
    end
    if (res_stall_pct == 0) begin
      res_ready = 1'b1;
      return;
    end
    if (res_stall_left > 0) begin
      res_stall_left = res_stall_left - 1;
      res_ready = 1'b0;
      return;
    end
    if ($urandom_range(99, 0) < res_stall_pct) begin
      res_stall_left = ($urandom_range(7, 0) == 0) ? $urandom_range(60, 5) : $urandom_range(3, 0);
      res_ready = 1'b0;
    end else begin
      res_ready = 1'b1;
    end
  endtask

  // Result check
  function automatic string field_text(input logic [63:0] seen, input logic [63:0] want);
    string text;
    text = "";
    if (seen[7:0] != want[7:0]) text = {text, $sformatf(" tag expected 0x%02h seen 0x%02h;", want[7:0], seen[7:0])};
    if (seen[13:8] != want[13:8]) text = {text, $sformatf(" index expected %0d seen %0d;", want[13:8], seen[13:8])};
    if (seen[14] != want[14]) text = {text, $sformatf(" error expected %0d seen %0d;", want[14], seen[14])};
    if (seen[15] != want[15]) text = {text, $sformatf(" bit 15 expected %0d seen %0d;", want[15], seen[15])};
    if (seen[39:16] != want[39:16]) text = {text, $sformatf(" cost expected 0x%06h seen 0x%06h;", want[39:16], seen[39:16])};
    if (seen[63:40] != want[63:40]) text = {text, $sformatf(" bits 63:40 expected 0x%06h seen 0x%06h;", want[63:40], seen[63:40])};
    return text;
  endfunction

  task automatic show_gens(input int low, input realtime now, input realtime take_after);
    $display("configuration generations (the CU was taken after %0t and gave its result at %0t, oldest allowed %0d):", take_after, now, low);
    for (int g = (gen_count > 12 ? gen_count - 12 : 0); g < gen_count; g++) begin
      $display("  generation %0d: configuration %0d, issued %0t, landed by %0t", g, gen_config[g], gen_issue[g], gen_landed[g]);
    end
  endtask

  task automatic result_taken(input logic [63:0] data);
    int m;
    int low;
    int chosen;
    realtime take_after;
    realtime now;
    m = res_count;
    now = clk_last_rise;
    if (m >= num_cus) fail($sformatf("result %0d given after the last of %0d CUs: 0x%016h", m, num_cus, data));
    if (m >= taken[DESC]) fail($sformatf("result for CU %0d given before its descriptor was taken: 0x%016h", m, data));

    // Configuration bounds
    take_after = desc_time[m];
    if (m >= 2 && res_time[m-2] > take_after) take_after = res_time[m-2];
    low = floor_gen;
    for (int g = 0; g < gen_count; g++) begin
      if (gen_landed[g] <= take_after && g > low) low = g;
    end
    if (gen_config[low] < 0) begin
      show_gens(low, now, take_after);
      fail($sformatf("CU %0d must use generation %0d or newer, and generation %0d holds ring contents %037h that are none of the case's configurations, so its result 0x%016h cannot be checked",
                     m, low, low, gen_bits[low], data));
    end
    chosen = -1;
    for (int g = low; g < gen_count; g++) begin
      if (gen_issue[g] >= now) continue;
      if (gen_config[g] < 0) continue;
      if (expect_mem[gen_config[g]][m] == data) begin
        chosen = g;
        break;
      end
    end
    if (chosen < 0) begin
      int g_show;
      int k_show;
      show_gens(low, now, take_after);
      g_show = low;
      while (g_show + 1 < gen_count && gen_issue[g_show] >= now) g_show = g_show + 1;
      k_show = gen_config[g_show];
      if (k_show < 0) begin
        fail($sformatf("CU %0d: result 0x%016h under configuration generation %0d, whose ring contents %037h are none of the case's configurations",
                       m, data, g_show, gen_bits[g_show]));
      end
      for (int g = 0; g < gen_count; g++) begin
        if (gen_config[g] >= 0 && expect_mem[gen_config[g]][m] == data) begin
          fail($sformatf("CU %0d: result 0x%016h is that of configuration %0d (generation %0d, issued at %0t), which it may not use: it must use generation %0d or newer (configuration %0d), issued before %0t",
                         m, data, gen_config[g], g, gen_issue[g], low, gen_config[low], now));
        end
      end
      fail($sformatf("CU %0d (epoch %0d): result 0x%016h, expected 0x%016h under configuration %0d:%s",
                     m, epoch, data, expect_mem[k_show][m], k_show, field_text(data, expect_mem[k_show][m])));
    end
    if (!quiet) $display("[%0t] CU %0d result 0x%016h (configuration %0d)", $realtime, m, data, gen_config[chosen]);
    floor_gen = chosen;

    // Throughput between consecutive bi-predicted 16x16 CUs
    res_time[m] = now;
    res_cycle[m] = cyc;
    if (m >= 1 && bi16_mem[m] == 8'd1 && bi16_mem[m-1] == 8'd1) begin
      if (res_cycle[m] - res_cycle[m-1] > bi16_max) bi16_max = res_cycle[m] - res_cycle[m-1];
      bi16_pairs = bi16_pairs + 1;
    end
    res_count = res_count + 1;
    results_total = results_total + 1;
    last_progress = $realtime;
  endtask

  // The core asks for its copy only after its wait of 64 clk cycles, and the ring side needs at
  // least one ring_clk period to answer. A scan shift can leave a request behind in the core's
  // registers, so the first reset after one is not held to this.
  bit scan_since_reset = 1'b0;
  int copy_waits_checked = 0;

  task automatic check_copy_wait();
    realtime soonest;
    soonest = rst_rise_time + 64.0 * clk_period + ring_period;
    if (rst_fall_idle && !scan_since_reset) begin
      copy_waits_checked = copy_waits_checked + 1;
      if (clk_last_rise < soonest) begin
        fail($sformatf("a ready rose at %0t, %0.1f ns (%0.1f clk cycles) after rst_n rose with the ring side idle, earlier than 64 clk cycles and one ring_clk period (%0.1f ns) allow: desc_ready %b fill_ready %b org_ready %b",
                       clk_last_rise, clk_last_rise - rst_rise_time, (clk_last_rise - rst_rise_time) / clk_period,
                       soonest - rst_rise_time, desc_ready, fill_ready, org_ready));
      end
    end
    scan_since_reset = 1'b0;
  endtask

  // Checks made at each falling edge on what the array shows for the coming rising edge
  task automatic check_core_outputs();
    logic any_ready;
    logic any_out;
    longint coming;
    any_ready = (desc_ready === 1'b1) || (fill_ready === 1'b1) || (org_ready === 1'b1);
    any_out = any_ready || (res_valid === 1'b1);

    // In reset: from edge 5 (edge 4 unless rst_n fell within a setup time of edge 1)
    if (core_rst_seen && !rst_n) begin
      coming = cyc + 1 - rst_fall_cyc;
      if (any_out && (coming >= 5 || (coming == 4 && !rst_fall_late))) begin
        fail($sformatf("rst_n low since %0t: at rising edge %0d after it fell desc_ready %b fill_ready %b org_ready %b res_valid %b, expected all low",
                       rst_fall_time, coming, desc_ready, fill_ready, org_ready, res_valid));
      end
    end

    // After reset: readies wait for the configuration copy, which needs an answer from the ring
    // side unless a transfer was already outstanding
    if (rst_n && awaiting_ready) begin
      if (any_ready && rst_fall_idle && ring_edges_since_fall < 2) begin
        fail($sformatf("a ready rose %0.1f ns after rst_n rose, before ring_clk could answer the configuration copy (%0d ring_clk edges since rst_n fell): desc_ready %b fill_ready %b org_ready %b",
                       $realtime - rst_rise_time, ring_edges_since_fall, desc_ready, fill_ready, org_ready));
      end
      if (any_ready) check_copy_wait();
      if (any_ready) begin
        awaiting_ready = 1'b0;
        ready_back_time = $realtime;
        copy_landed();
      end else if ($realtime - rst_rise_time > 500.0) begin
        fail($sformatf("every ready still low %0.1f ns after rst_n rose at %0t", $realtime - rst_rise_time, rst_rise_time));
      end
    end

    // A result needs a CU
    if (res_valid === 1'b1 && running && !scan_quiet && (rst_n || (epoch > 0 && cyc + 1 - rst_fall_cyc < 5))) begin
      if (res_count >= taken[DESC]) begin
        fail($sformatf("res_valid high with no CU outstanding (%0d descriptors taken and %0d results given since reset), res_data 0x%016h",
                       taken[DESC], res_count, res_data));
      end
    end

    // A result waits for its handshake
    if (res_stalled && rst_n && !awaiting_ready && !scan_quiet) begin
      if (res_valid !== 1'b1) fail($sformatf("res_valid fell without a handshake, CU %0d result 0x%016h withdrawn", res_count, res_stalled_data));
      if (res_data !== res_stalled_data) begin
        fail($sformatf("res_data changed without a handshake for CU %0d: 0x%016h became 0x%016h", res_count, res_stalled_data, res_data));
      end
    end
  endtask

  always @(negedge clk) begin
    if (xmode) begin
      xcheck_core();
    end else begin
      // Beats and results that moved at the rising edge just passed
      for (int s = 0; s < 3; s++) begin
        if (armed[s]) beat_moved(s);
      end
      if (res_armed) result_taken(res_armed_data);

      check_core_outputs();

      // New stimulus
      for (int s = 0; s < 3; s++) drive_source(s);
      drive_sink();

      // Handshakes at the coming rising edge
      for (int s = 0; s < 3; s++) armed[s] = valid_q[s] && (ready_of(s) === 1'b1);
      res_armed = running && !scan_quiet && (res_valid === 1'b1) && res_ready;
      res_armed_data = res_data;
      res_stalled = running && !scan_quiet && (res_valid === 1'b1) && !res_ready;
      res_stalled_data = res_data;
    end
  end

  // Register ring
  //
  // ring_sdo is a register of its own: each shift edge loads it with the bit that leaves bit 0,
  // and it holds between shifts.

  logic [RING_BITS-1:0] chain_model = '0;
  logic sdo_model = 1'b0;
  bit chain_known = 1'b0;
  bit ring_active = 1'b0;
  bit ring_rst_seen = 1'b0;
  longint ring_fall_cyc = 0;
  longint ring_rise_cyc = 0;
  realtime ring_fall_time = 0.0;
  realtime ring_rise_time = 0.0;
  int shift_left = 0;
  int shift_pos = 0;
  logic [RING_BITS-1:0] shift_bits;
  longint update_edge = -1;
  longint access_edge = -1;
  int access_kind = 0;
  bit ring_noise = 1'b0;
  int last_update_gen = -1;
  logic [RING_BITS-1:0] readout_want;
  bit readout_on = 1'b0;

  task automatic ring_reset_acted();
    int g;
    // A transfer cut by the ring reset may or may not have reached the core.
    for (int k = 0; k < gen_count; k++) begin
      if (gen_issue[k] > ring_fall_time - 40.0 * ring_period && gen_issue[k] < NEVER) gen_landed[k] = NEVER;
    end
    g = new_gen(RING_RESET, NEVER, NEVER);
    holding_gen = g;
    ring_busy_until = NEVER;
    core_holds_xfer = 1'b0;
  endtask

  always @(posedge ring_clk) begin
    longint rel;
    ring_cyc = ring_cyc + 1;
    ring_last_rise = $realtime;
    if (core_rst_seen) ring_edges_since_fall = ring_edges_since_fall + 1;
    if (!xmode) begin
      if (!ring_rst_n) begin
        rel = ring_cyc - ring_fall_cyc;
        ring_active = 1'b0;
        if (rel == 4) begin
          chain_model = RING_RESET;
          sdo_model = 1'b0;
          chain_known = 1'b1;
          ring_reset_acted();
        end else if (rel < 4 && (ring_shift || ring_update)) begin
          chain_known = 1'b0;
        end
      end else begin
        rel = ring_cyc - ring_rise_cyc;
        ring_active = ring_rst_seen && rel >= 4;
        if (ring_active && ring_shift) begin
          sdo_model = chain_model[0];
          chain_model = {ring_sdi, chain_model[RING_BITS-1:1]};
          if (shift_left > 0) begin
            shift_left = shift_left - 1;
            shift_pos = shift_pos + 1;
          end
        end else if (ring_active && ring_update) begin
          ring_update_taken();
        end
        if (holding_gen < 0 && ring_idle()) holding_gen = gen_count - 1;
      end
    end
  end

  task automatic ring_update_taken();
    int g;
    bit idle;
    if (!chain_known) fail("ring_update given while the bench does not know the chain's contents");
    idle = ring_idle();
    g = new_gen(chain_model, $realtime, $realtime + (idle ? 400.0 : 800.0));
    last_update_gen = g;
    if (!rst_n || awaiting_ready) rst_fall_idle = 1'b0;
    holding_gen = idle ? g : -1;
    ring_busy_until = (ring_busy_until > $realtime ? ring_busy_until : $realtime) + 30.0 * ring_period;

    // The core cannot answer while it is in reset, so the transfer stays outstanding.
    if (!rst_n) core_holds_xfer = 1'b1;
    if (!quiet) $display("[%0t] ring update: generation %0d, configuration %0d%s", $realtime, g, gen_config[g], idle ? "" : " (while a transfer is outstanding)");
  endtask

  // The core copied the holding register before its readies rose.
  task automatic copy_landed();
    if (holding_gen >= 0) begin
      if (gen_issue[holding_gen] > rst_rise_time) gen_issue[holding_gen] = rst_rise_time;
      if (gen_landed[holding_gen] > ready_back_time) gen_landed[holding_gen] = ready_back_time;
    end
    if (!quiet) $display("[%0t] readies back %0.1f ns after rst_n rose (holding generation %0d)", $realtime, $realtime - rst_rise_time, holding_gen);
  endtask

  always @(negedge ring_clk) begin
    longint rel;
    longint coming;
    coming = ring_cyc + 1;
    if (xmode) begin
      xcheck_ring();
    end else begin
      // ring_sdo
      if (chain_known && ring_rst_seen && (ring_rst_n || ring_cyc - ring_fall_cyc >= 4)) begin
        if (ring_sdo !== sdo_model) begin
          fail($sformatf("ring_sdo is %b, expected %b, the bit last shifted out of the chain (chain now %037h)", ring_sdo, sdo_model, chain_model));
        end
      end

      // Drive the coming edge
      ring_shift = 1'b0;
      ring_update = 1'b0;
      ring_sdi = 1'($urandom_range(1, 0));
      if (shift_left > 0 && ring_rst_n) begin
        ring_shift = 1'b1;
        ring_sdi = shift_bits[shift_pos];
      end
      if (coming == update_edge) ring_update = 1'b1;
      if (coming == access_edge) begin
        case (access_kind)
          1: begin
            ring_shift = 1'b1;
            ring_sdi = 1'b0;
          end
          2: ring_update = 1'b1;
          3: begin
            ring_shift = 1'b1;
            ring_update = 1'b1;
          end
          default: ;
        endcase
      end
      if (ring_noise && !ring_rst_n) begin
        rel = coming - ring_fall_cyc;
        if (rel >= 5) begin
          ring_shift = 1'($urandom_range(1, 0));
          ring_update = 1'($urandom_range(1, 0));
        end
      end
    end
  end

  // Shift a configuration into the chain, bit 0 first, and wait until it is in
  task automatic ring_load(input logic [RING_BITS-1:0] bits);
    shift_bits = bits;
    shift_pos = 0;
    shift_left = RING_BITS;
    while (shift_left > 0) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic ring_load_config(input int k);
    if (k < 0 || k >= num_configs) fail($sformatf("configuration %0d is not in case %s", k, case_name));
    ring_load(ring_cfg[k][RING_BITS-1:0]);
  endtask

  // One ring_update at the next rising ring_clk edge that the driver can still reach; returns
  // one picosecond after that edge
  task automatic ring_update_now();
    @(posedge ring_clk);
    #(0.001);
    ring_update_at(ring_cyc + 1);
  endtask

  // One ring_update at the given ring_clk edge; returns one picosecond after it. The edge count is
  // read a picosecond after each edge, since the count and this task wake at the same edge.
  task automatic ring_update_at(input longint target);
    update_edge = target;
    while (ring_cyc < target) begin
      @(posedge ring_clk);
      #(0.001);
    end
    update_edge = -1;
  endtask

  // Time of a coming ring_clk edge
  function automatic realtime ring_edge_time(input longint target);
    return ring_last_rise + real'(target - ring_cyc) * ring_period;
  endfunction

  // Resets

  task automatic core_reset_fall();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    rst_fall_cyc = cyc;
    rst_fall_late = (clk_rise_after($realtime) - $realtime) < 0.1 * clk_period;
    core_rst_seen = 1'b1;
    awaiting_ready = 1'b0;
    ring_edges_since_fall = 0;
    rst_fall_idle = ring_idle();
    if ($realtime <= ring_busy_until && ring_busy_until < NEVER) core_holds_xfer = 1'b1;
    if (!quiet) $display("[%0t] rst_n falls", $realtime);
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    awaiting_ready = 1'b1;

    // Generations still on their way land only after the copy that this release asks for.
    for (int g = 0; g < gen_count; g++) begin
      if (gen_landed[g] < NEVER && gen_landed[g] < $realtime + 800.0 && gen_issue[g] > rst_fall_time - 40.0 * ring_period) begin
        gen_landed[g] = $realtime + 800.0;
      end
    end
    if (ring_busy_until < NEVER) begin
      ring_busy_until = $realtime + (core_holds_xfer ? 60.0 : 30.0) * ring_period;
    end
    core_holds_xfer = 1'b0;
    restart_streams();
    if (!quiet) $display("[%0t] rst_n rises after %0d rising clk edges", $realtime, cyc - rst_fall_cyc);
  endtask

  // Core reset at a random phase, held for the given number of rising clk edges
  task automatic core_reset(input int edges);
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * rand01()));
    core_reset_fall();
    repeat (edges) @(posedge clk);
    #(clk_period * (0.05 + 0.9 * rand01()));
    core_reset_rise();
  endtask

  // Core reset falling at a given time, released at the given phase after its last edge
  task automatic core_reset_at(input realtime fall_time, input int edges, input real phase);
    if (fall_time > $realtime) #(fall_time - $realtime);
    core_reset_fall();
    repeat (edges) @(posedge clk);
    #(clk_period * phase);
    core_reset_rise();
  endtask

  task automatic ring_reset_fall();
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    ring_fall_cyc = ring_cyc;
    ring_rst_seen = 1'b1;
    shift_left = 0;
    if (!quiet) $display("[%0t] ring_rst_n falls", $realtime);
  endtask

  task automatic ring_reset_rise();
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
    ring_rise_cyc = ring_cyc;
    ring_busy_until = $realtime + 30.0 * ring_period;
    if (!quiet) $display("[%0t] ring_rst_n rises after %0d rising ring_clk edges", $realtime, ring_cyc - ring_fall_cyc);
  endtask

  // Ring reset at a random phase; an access (kind 1 shift, 2 update) in the first cycle after it
  task automatic ring_reset(input int edges, input int first_access);
    @(posedge ring_clk);
    #(ring_period * (0.05 + 0.9 * rand01()));
    ring_reset_fall();
    repeat (edges) @(posedge ring_clk);
    #(ring_period * (0.05 + 0.45 * rand01()));
    ring_reset_rise();
    access_kind = first_access;
    access_edge = ring_cyc + 1;
    @(posedge ring_clk);
    access_edge = -1;
    access_kind = 0;
    ring_wait_active();
  endtask

  // Both resets fall at one instant, each held for its minimum length
  task automatic both_resets();
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * rand01()));
    ring_reset_fall();
    core_reset_fall();
    fork
      begin
        repeat (4) @(posedge clk);
        #(clk_period * (0.05 + 0.9 * rand01()));
        core_reset_rise();
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(ring_period * (0.05 + 0.45 * rand01()));
        ring_reset_rise();
      end
    join
    ring_wait_active();
  endtask

  task automatic ring_wait_active();
    while (!(ring_rst_n && ring_cyc - ring_rise_cyc >= 4)) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Case loading

  function automatic bit file_exists(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string name;
    if (case_name == "") fail("no +case=NAME given");
    case_dir = {case_root, "/", case_name};
    name = {case_dir, "/info.hex"};
    if (!file_exists(name)) fail({"missing ", name});
    info_mem[0] = 32'hFFFF_FFFF;
    info_mem[1] = 32'hFFFF_FFFF;
    $readmemh(name, info_mem);
    num_cus = int'(info_mem[0]);
    num_configs = int'(info_mem[1]);
    if (num_cus < 1 || num_cus > MAX_CUS) fail($sformatf("%s: %0d CUs, the bench takes 1 to %0d", name, num_cus, MAX_CUS));
    if (num_configs < 1 || num_configs > MAX_CONFIGS) fail($sformatf("%s: %0d configurations, the bench takes 1 to %0d", name, num_configs, MAX_CONFIGS));

    name = {case_dir, "/ring.hex"};
    if (!file_exists(name)) fail({"missing ", name});
    for (int k = 0; k < MAX_CONFIGS; k++) ring_cfg[k] = '1;
    $readmemh(name, ring_cfg);
    for (int k = 0; k < num_configs; k++) begin
      if (ring_cfg[k][RING_BITS+1:RING_BITS] != 2'b00) fail($sformatf("%s: configuration %0d missing or wider than 146 bits", name, k));
    end
    reset_config = config_of(RING_RESET);

    name = {case_dir, "/desc.hex"};
    if (!file_exists(name)) fail({"missing ", name});
    $readmemh(name, desc_mem);
    name = {case_dir, "/fill.hex"};
    if (!file_exists(name)) fail({"missing ", name});
    $readmemh(name, fill_mem);
    name = {case_dir, "/org.hex"};
    if (!file_exists(name)) fail({"missing ", name});
    $readmemh(name, org_mem);

    for (int k = 0; k < num_configs; k++) begin
      name = (k == 0) ? {case_dir, "/expect.hex"} : {case_dir, $sformatf("/expect_c%0d.hex", k)};
      if (k == 0 && !file_exists(name)) name = {case_dir, "/expect_c0.hex"};
      if (!file_exists(name)) fail({"missing ", name});
      for (int m = 0; m < MAX_CUS; m++) line64[m] = '1;
      $readmemh(name, line64);
      for (int m = 0; m < MAX_CUS; m++) expect_mem[k][m] = line64[m];
      for (int m = 0; m < num_cus; m++) begin
        if (line64[m] == '1) fail($sformatf("%s: result of CU %0d missing", name, m));
      end
    end

    name = {case_dir, "/bi16.hex"};
    for (int m = 0; m < MAX_CUS; m++) bi16_mem[m] = 8'd0;
    if (file_exists(name)) $readmemh(name, bi16_mem);

    total[DESC] = num_cus;
    total[FILL] = num_cus * FILL_BEATS;
    total[ORG] = num_cus * ORG_ROWS;
    $display("case %s: %0d CUs, %0d configurations, ring reset values are configuration %0d", case_name, num_cus, num_configs, reset_config);
  endtask

  // Scenario steps

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_results(input int n);
    while (res_count < n) @(negedge clk);
  endtask

  task automatic wait_ready_back();
    while (awaiting_ready || !rst_n) @(negedge clk);
  endtask

  // Both resets from the simulator's start state, then the configuration the case starts with
  task automatic power_up(input int core_edges, input int ring_edges, input bit program_config);
    for (int s = 0; s < 3; s++) begin
      valid_q[s] = 1'b0;
      ptr[s] = 0;
    end
    core_rst_seen = 1'b1;
    rst_fall_cyc = 0;
    rst_fall_time = 0.0;
    rst_fall_idle = 1'b1;
    ring_rst_seen = 1'b1;
    ring_fall_cyc = 0;
    ring_fall_time = 0.0;
    fork
      begin
        repeat (ring_edges) @(posedge ring_clk);
        #(ring_period * (0.05 + 0.45 * rand01()));
        ring_reset_rise();
      end
      begin
        repeat (core_edges) @(posedge clk);
        #(clk_period * (0.05 + 0.9 * rand01()));
        running = 1'b1;
        hold[DESC] = hold[DESC] || program_config;
        core_reset_rise();
      end
    join
    ring_wait_active();
    wait_ready_back();
    if (program_config) begin
      ring_load_config(0);
      ring_update_now();
      wait_landed();
      hold[DESC] = desc_hold_start;
    end
  endtask

  // Scan mode for a few clk cycles between two ring_clk edges, with the sink not ready. A scan shift
  // replaces the state of every flip-flop on its clock, so the caller must reset the core next; the
  // ring domain sees no edge and keeps its chain and holding register.
  task automatic scan_stretch(input int cycles);
    res_force = 1'b1;
    res_force_value = 1'b0;
    scan_quiet = 1'b1;
    @(posedge ring_clk);
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) begin
      scan_in = 16'($urandom);
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    scan_since_reset = 1'b1;
    scan_stretches = scan_stretches + 1;
    if (!quiet) $display("[%0t] scan_en high for %0d clk cycles", $realtime, cycles);
  endtask

  task automatic wait_landed();
    realtime t;
    t = $realtime + 40.0 * ring_period;
    while ($realtime < t) @(negedge clk);
  endtask

  task automatic finish_case();
    realtime t;
    while (res_count < num_cus) @(negedge clk);
    // Every beat is taken, and nothing more comes out
    t = $realtime;
    while ((taken[FILL] < total[FILL] || taken[ORG] < total[ORG]) && $realtime - t < 20000.0 * clk_period) @(negedge clk);
    if (taken[FILL] != total[FILL]) fail($sformatf("%0d of %0d fill beats taken after the last result", taken[FILL], total[FILL]));
    if (taken[ORG] != total[ORG]) fail($sformatf("%0d of %0d original rows taken after the last result", taken[ORG], total[ORG]));
    wait_cycles(2000);
    if (res_count != num_cus) fail($sformatf("%0d results for %0d CUs", res_count, num_cus));
  endtask

  task automatic set_stalls(input int pct);
    for (int s = 0; s < 3; s++) stall[s] = pct;
  endtask

  // Wait until every source presents a beat and a result is pending, so that the reset finds
  // valid high on each interface
  task automatic wait_all_valid();
    res_force = 1'b1;
    res_force_value = 1'b0;
    while (!(valid_q[DESC] && valid_q[FILL] && valid_q[ORG] && res_valid === 1'b1)) @(negedge clk);
    res_force_value = 1'b1;
  endtask

  // The case's two configurations whose results differ for the first CUs
  task automatic pick_two(output int a, output int b);
    a = -1;
    b = -1;
    for (int i = 0; i < num_configs && a < 0; i++) begin
      for (int j = 0; j < num_configs; j++) begin
        if (i != j && expect_mem[i][0] != expect_mem[j][0] && expect_mem[i][1] != expect_mem[j][1]) begin
          a = i;
          b = j;
          break;
        end
      end
    end
    if (a < 0) fail($sformatf("case %s has no two configurations that give different results for CUs 0 and 1", case_name));
  endtask

  // Result cycles against the case's record of them. The bank grant order is seen at the ports only
  // in the cycles at which results leave, so a stall-free run holds them to the cycle, counted from
  // the edge that takes descriptor 0. cycles.txt keeps the figures that this task prints, in hex,
  // from a run of the revision's own RTL.
  task automatic check_cycles();
    string name;
    string seen;
    logic [31:0] want [MAX_CUS];
    int wrong;
    seen = "";
    for (int m = 0; m < num_cus; m++) seen = {seen, $sformatf(" %0h", res_cycle[m] - desc_cycle[0])};
    $display("result cycles from descriptor 0 (hex):%s", seen);
    if (!timing) return;
    if (stall_pct != 0 || res_stall_pct != 0) fail("+timing needs a run with no stalls");
    name = {case_dir, "/cycles.txt"};
    if (!file_exists(name)) fail({"missing ", name});
    for (int m = 0; m < MAX_CUS; m++) want[m] = '1;
    $readmemh(name, want);
    wrong = 0;
    for (int m = 0; m < num_cus; m++) begin
      if (want[m] === '1 || $isunknown(want[m])) fail($sformatf("%s: cycle count of CU %0d missing", name, m));
      if (res_cycle[m] - desc_cycle[0] != longint'(want[m])) begin
        $display("CU %0d: result taken %0d cycles after descriptor 0, expected %0d", m, res_cycle[m] - desc_cycle[0], want[m]);
        wrong = wrong + 1;
      end
    end
    if (wrong > 0) fail($sformatf("%0d of %0d results left at other cycles than %s records", wrong, num_cus, name));
    $display("%0d result cycles as recorded", num_cus);
  endtask

  // Tests

  task automatic test_stream();
    bit figures;
    figures = (stall_pct == 0 && res_stall_pct == 0);
    set_stalls(stall_pct);
    desc_hold_start = runahead;
    hold[DESC] = desc_hold_start;
    power_up(8, 6, config_of(RING_RESET) != 0);

    // The fill may run two candidates and the original rows three CUs ahead of the descriptors.
    if (runahead) begin
      realtime t;
      int fill_then;
      t = $realtime;
      fill_then = -1;
      while (1) begin
        wait_cycles(400);
        if (taken[FILL] == fill_then && taken[ORG] >= 3 * ORG_ROWS) break;
        fill_then = taken[FILL];
        if ($realtime - t > 20000.0 * clk_period) break;
      end
      $display("run-ahead: %0d fill beats and %0d original rows taken before the first descriptor", taken[FILL], taken[ORG]);
      if (taken[FILL] < 2 * 334 || taken[FILL] > 2 * 334 + 3) begin
        fail($sformatf("with no descriptor taken the fill stream stopped after %0d beats, expected two candidates (668) plus at most the skid buffer and one writer stage (671)", taken[FILL]));
      end
      if (taken[ORG] < 3 * ORG_ROWS || taken[ORG] > 3 * ORG_ROWS + 3) begin
        fail($sformatf("with no descriptor taken the original rows stopped after %0d, expected three CUs (48) plus at most the skid buffer and one writer stage (51)", taken[ORG]));
      end
      hold[DESC] = 1'b0;
    end
    finish_case();
    if (figures && bi16_pairs > 0) $display("FIGURE bi16_cycles %0d", bi16_max);
    if (figures || timing) check_cycles();
    if (test_name == "workload") begin
      if (bi16_pairs == 0) fail("the workload has no two consecutive bi-predicted 16x16 CUs");
      $display("FIGURE lanes %0d", lanes);
    end
  endtask

  // Configurations shifted in during traffic, each update at a new phase of ring_clk against clk
  task automatic test_ring();
    int k;
    int n;
    power_up(8, 6, 1'b1);
    k = 0;
    n = 0;
    while (res_count < num_cus) begin
      k = (k + 1) % num_configs;
      if ((n % 3) == 2) begin
        // ring_update together with ring_shift is ignored
        shift_bits = ring_cfg[k][RING_BITS-1:0];
        shift_pos = 0;
        shift_left = RING_BITS;
        while (shift_left > 73) @(posedge ring_clk);
        #(0.001);
        access_kind = 3;
        access_edge = ring_cyc + 2;
        while (shift_left > 0) @(posedge ring_clk);
        access_kind = 0;
        access_edge = -1;
        @(negedge ring_clk);
      end else begin
        ring_load_config(k);
      end
      ring_stretch = clk_period * rand01() * 1.0;
      ring_update_now();
      if ((n % 4) == 1) begin
        // A second update while the first is outstanding, with the chain unchanged
        repeat ($urandom_range(3, 0)) @(posedge ring_clk);
        ring_update_now();
      end
      repeat (40) @(posedge ring_clk);
      n = n + 1;
    end
    finish_case();
    if (n < 2) fail("fewer than two ring updates happened during traffic");
    $display("%0d configurations loaded during traffic", n);
  endtask

  // Core reset alone in mid-traffic, then the streams again from CU 0
  task automatic test_reset_core();
    int a;
    int b;
    power_up(8, 6, 1'b1);
    pick_two(a, b);
    for (int trial = 0; trial < 3; trial++) begin
      wait_results(trial == 0 ? 1 : 2);
      if (trial == 2) wait_cycles($urandom_range(1500, 200));
      wait_all_valid();
      core_reset(trial == 0 ? 4 : $urandom_range(12, 4));
      res_force = 1'b0;
    end

    // Two updates during one long core reset: the second waits behind the first transfer
    wait_results(1);
    wait_all_valid();
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * rand01()));
    core_reset_fall();
    res_force_value = 1'b1;
    ring_load_config(a);
    ring_update_now();
    ring_load_config(b);
    ring_update_now();
    @(posedge clk);
    #(clk_period * (0.05 + 0.9 * rand01()));
    core_reset_rise();
    res_force = 1'b0;
    wait_results(1);
    update_in_copy_wait(a, b);
    finish_case();
    $display("%0d core resets held to the copy's wait", copy_waits_checked);
  endtask

  // Configuration a active and b shifted in, then a minimum core reset with the ring side idle and
  // an update at the first ring_clk edge at least 24 clk cycles after the release. The core asks for
  // its copy only after its wait, when the holding register already holds b. The reset's last clk edge
  // is placed 0.1 to 0.5 ns ahead of a ring_clk edge, where a request raised during the reset would
  // reach the ring side soonest.
  task automatic update_in_copy_wait(input int a, input int b);
    longint target;
    realtime last_rise;
    realtime release_time;
    ring_load_config(a);
    ring_update_now();
    wait_landed();
    ring_load_config(b);
    @(posedge ring_clk);
    #(0.001);
    target = ring_cyc + 2;
    last_rise = clk_rise_after(ring_edge_time(target) - 0.1) - 2.0 * clk_half;
    while (ring_edge_time(target) - last_rise > 0.5 && target < ring_cyc + 40) begin
      target = target + 1;
      last_rise = clk_rise_after(ring_edge_time(target) - 0.1) - 2.0 * clk_half;
    end
    release_time = last_rise + (0.8 + 0.15 * rand01()) * clk_period;
    core_reset_at(last_rise - (3.05 + 0.9 * rand01()) * clk_period, 4, (release_time - last_rise) / clk_period);
    target = ring_cyc + 1;
    while (ring_edge_time(target) < rst_rise_time + 24.0 * clk_period) target = target + 1;
    ring_update_at(target);
    if (!quiet) $display("[%0t] update %0.1f clk cycles after rst_n rose", $realtime, (ring_last_rise - rst_rise_time) / clk_period);
    wait_results(1);
    if (gen_config[floor_gen] != b) begin
      fail($sformatf("update %0.1f clk cycles after rst_n rose, during the core's wait: CU 0 used configuration %0d, expected the update's configuration %0d",
                     (ring_edge_time(target) - rst_rise_time) / clk_period, gen_config[floor_gen], b));
    end
  endtask

  // Configuration k active, then a minimum core reset, and a minimum ring reset that falls 21 to 26
  // clk cycles after the release and just after a ring_clk edge. It acts four edges later, close to the
  // end of the core's wait and before the core's request can reach the ring side, so the ring side
  // loads its holding register with the reset values first and the first CU must use them.
  task automatic ring_reset_in_copy_wait();
    int k;
    longint target;
    realtime edge_time;
    realtime release_time;
    realtime last_rise;
    k = -1;
    for (int c = 0; c < num_configs && k < 0; c++) begin
      if (c != reset_config && expect_mem[c][0] != expect_mem[reset_config][0]) k = c;
    end
    if (k < 0) fail($sformatf("case %s has no configuration whose CU 0 result differs from the ring's reset values", case_name));
    ring_load_config(k);
    ring_update_now();
    wait_landed();
    @(posedge ring_clk);
    #(0.001);
    target = ring_cyc + 5;
    edge_time = ring_edge_time(target);
    release_time = edge_time - (21.0 + 4.0 * rand01()) * clk_period;
    last_rise = clk_rise_after(release_time) - 2.0 * clk_half;
    core_reset_at(last_rise - (3.05 + 0.9 * rand01()) * clk_period, 4, (release_time - last_rise) / clk_period);
    #(edge_time + (0.05 + 0.45 * rand01()) * clk_period - $realtime);
    ring_reset_fall();
    repeat (4) @(posedge ring_clk);
    #(ring_period * (0.05 + 0.45 * rand01()));
    ring_reset_rise();
    wait_results(1);
    if (gen_config[floor_gen] != reset_config) begin
      fail($sformatf("ring reset falling %0.1f clk cycles after rst_n rose, during the core's wait: CU 0 used configuration %0d, expected the ring's reset values (configuration %0d)",
                     (ring_fall_time - rst_rise_time) / clk_period, gen_config[floor_gen], reset_config));
    end
    ring_wait_active();
  endtask

  // Ring reset alone in traffic: the core keeps its configuration and its results
  task automatic test_reset_ring();
    int a;
    int b;
    power_up(8, 6, 1'b1);
    pick_two(a, b);
    wait_results(1);

    // Accesses while in reset, a shift in the first cycle after
    ring_noise = 1'b1;
    ring_reset($urandom_range(8, 4), 1);
    ring_noise = 1'b0;

    // The chain holds its reset values: read it out while the next configuration goes in
    ring_load_config(a);
    ring_update_now();
    wait_results(res_count + 1);

    // Again with an update in the first cycle after, which must be ignored
    ring_reset(4, 2);
    ring_load_config(b);
    ring_update_now();
    wait_results(res_count + 1);

    // A core reset now copies whatever the holding register has
    ring_reset(4, 0);
    wait_all_valid();
    res_force = 1'b0;
    if (reset_config < 0) fail($sformatf("case %s has no results under the ring's reset values", case_name));
    core_reset(4);
    wait_results(1);
    ring_reset_in_copy_wait();
    finish_case();
    $display("%0d core resets held to the copy's wait", copy_waits_checked);
  endtask

  // Both resets at their minimum lengths, alone and together, from a random start
  task automatic test_reset_min();
    power_up(4, 4, 1'b0);
    if (reset_config < 0) fail($sformatf("case %s has no results under the ring's reset values", case_name));
    wait_results(1);
    wait_all_valid();
    core_reset(4);
    res_force = 1'b0;
    wait_results(1);
    ring_reset(4, 0);
    wait_results(2);
    wait_all_valid();
    both_resets();
    res_force = 1'b0;
    wait_results(1);
    ring_reset_in_copy_wait();
    finish_case();
    $display("%0d core resets held to the copy's wait", copy_waits_checked);
  endtask

  // A minimum core reset placed in each clk cycle of a configuration transfer, from the update's own
  // ring_clk edge on
  task automatic test_xfer_core();
    int a;
    int b;
    int k;
    int last;
    longint target;
    realtime edge_time;
    power_up(8, 6, 1'b1);
    pick_two(a, b);
    k = (a == 0) ? b : a;
    ring_load_config(k);
    last = (sweep_last < 0) ? 84 : sweep_last;
    for (int d = sweep_first; d <= last; d += sweep_step) begin
      @(posedge ring_clk);
      #(0.001);
      target = ring_cyc + 1;
      edge_time = ring_edge_time(target);
      k = (k == a) ? b : a;
      fork
        core_reset_at(edge_time + (d + 0.05 + 0.9 * rand01()) * clk_period, 4, 0.05 + 0.9 * rand01());
        begin
          ring_update_at(target);
          ring_load_config(k);
        end
      join
      wait_results(1);
      if (!quiet) $display("core reset %0d clk cycles after the update: done", d);
    end
    finish_case();
    $display("%0d core resets held to the copy's wait", copy_waits_checked);
  endtask

  // A ring update placed in each clk cycle from a core reset's release to the end of the transfer
  // that the core's copy request starts. An update no later than 64 clk cycles and one ring_clk period
  // after the release is in the holding register before the request can reach the ring side, so the
  // first CU must use it. The next configuration is shifted in while that CU runs.
  task automatic test_xfer_update();
    int a;
    int b;
    int k;
    int last;
    int newest;
    realtime release_time;
    realtime edge_time;
    realtime last_rise;
    realtime fall;
    longint target;
    power_up(8, 6, 1'b1);
    pick_two(a, b);
    k = b;
    last = (sweep_last < 0) ? 96 : sweep_last;
    newest = 0;
    ring_load_config(k);
    for (int d = sweep_first; d <= last; d += sweep_step) begin
      @(posedge ring_clk);
      #(0.001);
      target = ring_cyc + 1;
      while (ring_edge_time(target) - (d + 7.0) * clk_period < $realtime) target = target + 1;
      edge_time = ring_edge_time(target);
      release_time = edge_time - (d + 0.05 + 0.9 * rand01()) * clk_period;
      last_rise = clk_rise_after(release_time) - 2.0 * clk_half;
      fall = last_rise - (3.0 + 0.05 + 0.9 * rand01()) * clk_period;
      update_edge = target;
      core_reset_at(fall, 4, (release_time - last_rise) / clk_period);
      ring_update_at(target);
      fork
        wait_results(1);
        begin
          while (!ring_idle()) @(negedge ring_clk);
          ring_load_config((k == a) ? b : a);
        end
      join
      if (edge_time - rst_rise_time <= 64.0 * clk_period + ring_period) begin
        newest = newest + 1;
        if (gen_config[floor_gen] != k) begin
          fail($sformatf("ring update %0.1f clk cycles after rst_n rose, before the core could ask for its copy: CU 0 used configuration %0d, expected the update's configuration %0d",
                         (edge_time - rst_rise_time) / clk_period, gen_config[floor_gen], k));
        end
      end
      k = (k == a) ? b : a;
      if (!quiet) $display("update %0d clk cycles after rst_n rose: done", d);
    end
    finish_case();
    $display("%0d updates ahead of the copy request, each taken by the first CU; %0d core resets held to the copy's wait", newest, copy_waits_checked);
  endtask

  // A minimum ring reset placed in each clk cycle around a ring update's transfer, at drifting clk
  // phases. By default the resets fall from two ring_clk periods before the update edge to four after
  // it, and so act at the second to the seventh edge after it. A reset that falls less than two periods
  // before the update edge still lets the ring port take the update, whose transfer may or may not
  // reach the core before the reset cuts it.
  task automatic test_xfer_ring();
    int a;
    int b;
    int first;
    int last;
    int n;
    longint target;
    realtime edge_time;
    logic [RING_BITS-1:0] bits;
    power_up(8, 6, 1'b1);
    pick_two(a, b);
    first = sweep_first;
    last = sweep_last;
    if (!$test$plusargs("sweep_last=")) begin
      first = int'($floor(-2.0 * ring_period / clk_period - 0.05)) + 1;
      last = int'($floor(4.0 * ring_period / clk_period - 0.95));
    end
    n = 0;
    for (int d = first; d <= last; d += sweep_step) begin
      // The case is nearly through: finish it and start it again from CU 0
      if (res_count >= num_cus - 1) begin
        finish_case();
        ring_load_config(a);
        ring_update_now();
        wait_landed();

        // Scan mode while the core is idle, then the core reset that it needs
        scan_stretch(6);
        core_reset(4);
        scan_quiet = 1'b0;
        res_force = 1'b0;
        wait_ready_back();
      end
      bits = ring_cfg[(n % 2) ? a : b][RING_BITS-1:0];
      ring_load(bits);
      @(posedge ring_clk);
      #(0.001);
      target = ring_cyc + 3;
      edge_time = ring_edge_time(target);
      fork
        begin
          ring_update_at(target);
          if (!ring_rst_n && target - ring_fall_cyc < 4) void'(new_gen(bits, edge_time, NEVER));
        end
        begin
          #(edge_time + (d + 0.05 + 0.9 * rand01()) * clk_period - $realtime);
          ring_reset_fall();
          repeat (4) @(posedge ring_clk);
          #(ring_period * (0.05 + 0.45 * rand01()));
          ring_reset_rise();
        end
      join
      ring_wait_active();
      n = n + 1;
      if (!quiet) $display("ring reset %0d clk cycles after the update: done", d);
    end
    finish_case();
    if (!$test$plusargs("sweep_last=") && scan_stretches == 0) fail("the full sweep never started the case again, so scan mode was never entered");
    $display("%0d scan stretches, each followed by a core reset", scan_stretches);
  endtask

  // Scan mode with the core idle after power-up, then the core reset that it needs and the whole case
  task automatic test_scan();
    set_stalls(stall_pct);
    for (int s = 0; s < 3; s++) hold[s] = 1'b1;
    desc_hold_start = 1'b1;
    power_up(8, 6, 1'b1);
    scan_stretch(6);
    core_reset(4);
    scan_quiet = 1'b0;
    res_force = 1'b0;
    for (int s = 0; s < 3; s++) hold[s] = 1'b0;
    wait_ready_back();
    finish_case();
    if (scan_stretches != 1) fail($sformatf("%0d scan stretches, expected 1", scan_stretches));
  endtask

  // Four-state reset check: no control output is unknown once a reset has acted

  bit x_core_on = 1'b0;
  bit x_ring_on = 1'b0;
  longint x_core_from = 0;
  longint x_ring_from = 0;
  int x_checks = 0;

  task automatic xcheck_core();
    if (x_core_on && cyc + 1 - x_core_from >= 5) begin
      x_checks = x_checks + 1;
      if ($isunknown({desc_ready, fill_ready, org_ready, res_valid})) begin
        fail($sformatf("unknown control output at rising clk edge %0d after reset: desc_ready %b fill_ready %b org_ready %b res_valid %b",
                       cyc + 1 - x_core_from, desc_ready, fill_ready, org_ready, res_valid));
      end
    end
  endtask

  task automatic xcheck_ring();
    if (x_ring_on && ring_cyc - x_ring_from >= 4) begin
      x_checks = x_checks + 1;
      if ($isunknown(ring_sdo)) fail($sformatf("ring_sdo unknown at ring_clk edge %0d after ring reset", ring_cyc - x_ring_from));
    end
  endtask

  task automatic test_xcheck();
    for (int s = 0; s < 3; s++) valid_q[s] = 1'b0;
    res_ready = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_sdi = 1'b0;
    if (xbad == "early") begin
      // Bad input on purpose: both resets end before any clock edge
      #(0.1);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      x_core_on = 1'b1;
      x_ring_on = 1'b1;
    end else begin
      x_core_on = 1'b1;
      x_ring_on = 1'b1;
      fork
        begin
          repeat (4) @(posedge ring_clk);
          #(ring_period * 0.3);
          ring_rst_n = 1'b1;
        end
        begin
          repeat (4) @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b1;
        end
      join
    end
    #(300.0);

    // Core reset alone
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b0;
    x_core_from = cyc;
    repeat (4) @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    #(300.0);

    // Ring reset alone
    @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b0;
    x_ring_from = ring_cyc;
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.4);
    ring_rst_n = 1'b1;
    #(300.0);
    if (x_checks < 100) fail($sformatf("only %0d four-state checks were made", x_checks));
    $display("%0d four-state checks of desc_ready, fill_ready, org_ready, res_valid and ring_sdo", x_checks);
  endtask

  // Refused descriptors, after the run's own test when +refused_case=NAME is given
  //
  // The case's CU 0 is refused, CU 1 is not, and CU 1's result differs between configurations 0 and 1.
  // Each phase starts from a core reset. +refused_phase=N runs phase N alone.

  localparam int QUIET_CYCLES = 10000;

  string refused_case = "";
  int refused_phase = 0;
  int lag_mode = 0;

  // Phase 4 sweep: pair k is a refused CU and a valid one, whose descriptor moves take_offset[k] cycles
  // after the refused CU's last row (+take_first=N, +take_last=N). Edges are counted by gate_sources.
  // The defaults put the take from two cycles before the refused start to one cycle after it.
  localparam int MAX_PAIRS = MAX_CUS / 2;
  int take_first = 53;
  int take_last = 56;
  int pairs = 0;
  int take_offset [MAX_PAIRS];
  longint row_edge [MAX_PAIRS];
  longint take_edge [MAX_PAIRS];
  longint refused_result_edge [MAX_PAIRS];
  longint gate_edge = 0;

  function automatic bit is_refused(input int m);
    return expect_mem[0][m][14];
  endfunction

  // Source gates for the coming falling edge, set from the counts that it will see. Mode 1: the fill
  // beats and rows of CU k wait until descriptor k + 3 (or the last) has been accepted. Mode 2: a refused
  // CU's descriptor waits until its 668 fill beats and 16 rows have been taken. Mode 3: pairs of a refused
  // CU and a valid one, the refused CU's last row held until the result before it has left and its fill
  // is in, and the valid CU's descriptor held until its offset after that row.
  task automatic gate_sources();
    int descs;
    int beats;
    int rows;
    int results;
    int need;
    int k;
    forever begin
      @(posedge clk);
      gate_edge = gate_edge + 1;
      descs = ptr[DESC] + int'(armed[DESC]);
      beats = ptr[FILL] + int'(armed[FILL]);
      rows = ptr[ORG] + int'(armed[ORG]);
      results = res_count + int'(res_armed);
      if (lag_mode == 1) begin
        need = beats / FILL_BEATS + 4;
        hold[FILL] = descs < (need < total[DESC] ? need : total[DESC]);
        need = rows / ORG_ROWS + 4;
        hold[ORG] = descs < (need < total[DESC] ? need : total[DESC]);
      end else if (lag_mode == 2) begin
        hold[DESC] = descs < total[DESC] && is_refused(descs)
                     && (beats < (descs + 1) * FILL_BEATS || rows < (descs + 1) * ORG_ROWS);
      end else if (lag_mode == 3) begin
        // Beats and results that move at this edge
        if (armed[ORG] && ptr[ORG] % (2 * ORG_ROWS) == ORG_ROWS - 1) row_edge[ptr[ORG] / (2 * ORG_ROWS)] = gate_edge;
        if (armed[DESC] && ptr[DESC] % 2 == 1) take_edge[ptr[DESC] / 2] = gate_edge;
        if (res_armed && res_count % 2 == 0) refused_result_edge[res_count / 2] = gate_edge;

        k = rows / (2 * ORG_ROWS);
        hold[ORG] = rows % (2 * ORG_ROWS) == ORG_ROWS - 1 && (results < 2 * k || beats < (2 * k + 1) * FILL_BEATS);
        k = descs / 2;
        hold[DESC] = descs % 2 == 1 && descs < total[DESC] && (row_edge[k] < 0 || gate_edge < row_edge[k] + take_offset[k] - 1);
      end
    end
  endtask

  // Results of every CU, failing when nothing moves for longer than any CU takes
  task automatic refused_results(input string phase);
    while (res_count < num_cus) begin
      @(negedge clk);
      if ($realtime - last_progress > QUIET_CYCLES * clk_period) begin
        fail($sformatf("%s: no beat or result moved for %0d clk cycles: CU %0d awaited, %0d descriptors, %0d fill beats and %0d original rows taken, desc_valid %b desc_ready %b fill_valid %b fill_ready %b org_valid %b org_ready %b",
                       phase, QUIET_CYCLES, res_count, taken[DESC], taken[FILL], taken[ORG], desc_valid, desc_ready,
                       fill_valid, fill_ready, org_valid, org_ready));
      end
    end
    finish_case();
    if (!quiet) $display("[%0t] %s: %0d results", $realtime, phase, num_cus);
  endtask

  task automatic refused_restart(input bit hold_desc, input bit hold_fill, input bit hold_org, input int cus);
    lag_mode = 0;
    hold[DESC] = hold_desc;
    hold[FILL] = hold_fill;
    hold[ORG] = hold_org;
    num_cus = cus;
    total[DESC] = cus;
    total[FILL] = cus * FILL_BEATS;
    total[ORG] = cus * ORG_ROWS;
    core_reset(4);
  endtask

  // Phase 1: the CU after a refused one takes the configuration active when it arrived
  task automatic refused_config(input int a, input int b);
    int gen_a;
    int used;
    realtime accepted;
    realtime deadline;
    refused_restart(1'b1, 1'b1, 1'b1, 2);
    wait_ready_back();
    ring_load_config(a);
    ring_update_now();
    gen_a = last_update_gen;
    wait_landed();

    // Both descriptors with the fill held back
    hold[DESC] = 1'b0;
    hold[ORG] = 1'b0;
    deadline = $realtime + 200.0 * clk_period;
    while (taken[DESC] < 2 && $realtime < deadline) @(negedge clk);
    if (taken[DESC] < 2) fail($sformatf("refused CU 0 then CU 1: %0d of the two descriptors accepted in 200 cycles with the fill held back", taken[DESC]));
    accepted = desc_time[1];

    // Configuration b lands before any fill beat
    ring_load_config(b);
    ring_update_now();
    wait_landed();
    if (taken[FILL] != 0) fail("a fill beat moved while fill_valid was low");
    hold[FILL] = 1'b0;
    refused_results("refused CU 0, CU 1 taken before an update");
    used = gen_config[floor_gen];
    if (floor_gen != gen_a) begin
      fail($sformatf("CU 1 gave 0x%016h, its result under configuration %0d, expected 0x%016h under configuration %0d: its descriptor was accepted at %0t behind the refused CU 0 with nothing ahead of them, before configuration %0d was shifted in and updated at %0t",
                     used >= 0 ? expect_mem[used][1] : 64'd0, used, expect_mem[a][1], a, accepted, b, gen_issue[last_update_gen]));
    end
  endtask

  // Phase 4. Once the CU before it has left and its fill is in, a refused CU starts in the cost unit a
  // fixed number of cycles after its last row, and a valid descriptor taken in that cycle must keep its
  // own start. Each pair repeats CU 0 (refused) and CU 1 under tags of their own, so that a result left
  // under a stale tag is caught, and the offset of the valid descriptor steps by one cycle a pair.
  task automatic refused_collide();
    logic [255:0] desc_pair [2];
    logic [255:0] fill_pair [2][FILL_BEATS];
    logic [159:0] org_pair [2][ORG_ROWS];
    logic [63:0] expect_pair [MAX_CONFIGS][2];
    string seen;
    pairs = take_last - take_first + 1;
    if (pairs < 1 || pairs > MAX_PAIRS || take_first < 1) fail($sformatf("+take_first=%0d +take_last=%0d: the sweep needs 1 to %0d offsets from 1 up", take_first, take_last, MAX_PAIRS));

    // Stream of pairs
    for (int c = 0; c < 2; c++) begin
      desc_pair[c] = desc_mem[c];
      for (int b = 0; b < FILL_BEATS; b++) fill_pair[c][b] = fill_mem[c * FILL_BEATS + b];
      for (int r = 0; r < ORG_ROWS; r++) org_pair[c][r] = org_mem[c * ORG_ROWS + r];
      for (int g = 0; g < num_configs; g++) expect_pair[g][c] = expect_mem[g][c];
    end
    for (int m = 0; m < 2 * pairs; m++) begin
      desc_mem[m] = {desc_pair[m % 2][255:8], 8'(8'h40 + m)};
      for (int b = 0; b < FILL_BEATS; b++) fill_mem[m * FILL_BEATS + b] = fill_pair[m % 2][b];
      for (int r = 0; r < ORG_ROWS; r++) org_mem[m * ORG_ROWS + r] = org_pair[m % 2][r];
      for (int g = 0; g < num_configs; g++) expect_mem[g][m] = {expect_pair[g][m % 2][63:8], 8'(8'h40 + m)};
      bi16_mem[m] = 8'd0;
    end
    for (int k = 0; k < pairs; k++) begin
      take_offset[k] = take_first + k;
      row_edge[k] = -1;
      take_edge[k] = -1;
      refused_result_edge[k] = -1;
    end

    refused_restart(1'b0, 1'b0, 1'b0, 2 * pairs);
    lag_mode = 3;
    refused_results("valid descriptors around a refused start");
    lag_mode = 0;

    // The sweep holds only if each descriptor moved in its own cycle
    seen = "";
    for (int k = 0; k < pairs; k++) begin
      if (take_edge[k] - row_edge[k] != take_offset[k]) begin
        fail($sformatf("pair %0d: descriptor of CU %0d taken %0d cycles after the last row of CU %0d, meant for %0d",
                       k, 2 * k + 1, take_edge[k] - row_edge[k], 2 * k, take_offset[k]));
      end
      seen = {seen, $sformatf(" %0d/%0d", take_offset[k], refused_result_edge[k] - row_edge[k])};
    end
    $display("valid descriptor taken %0d to %0d cycles after the refused CU's last row (offset/cycles to the refused result):%s",
             take_first, take_last, seen);

    // A refused start that falls due while a descriptor could be taken waits one cycle, so from the offset
    // whose take meets the start onward the refused result leaves a cycle later. Results that all leave
    // at one offset mean that the sweep missed the start.
    if (pairs > 1 && refused_result_edge[pairs-1] - row_edge[pairs-1] <= refused_result_edge[0] - row_edge[0]) begin
      fail($sformatf("the refused results left %0d and %0d cycles after their last rows at offsets %0d and %0d, with no step between, so the sweep did not reach the cycle of the refused start",
                     refused_result_edge[0] - row_edge[0], refused_result_edge[pairs-1] - row_edge[pairs-1], take_first, take_last));
    end
  endtask

  task automatic test_refused();
    int cus;
    for (int s = 0; s < 3; s++) hold[s] = 1'b1;
    case_name = refused_case;
    load_case();
    for (int g = 0; g < gen_count; g++) gen_config[g] = config_of(gen_bits[g]);
    if (num_configs < 2 || num_cus < 4 || !is_refused(0) || is_refused(1) || expect_mem[0][1] == expect_mem[1][1]) begin
      fail($sformatf("case %s needs CU 0 refused, CU 1 valid with other results under configurations 0 and 1, and four CUs or more", case_name));
    end
    cus = num_cus;
    fork
      gate_sources();
    join_none

    if (refused_phase == 0 || refused_phase == 1) begin
      refused_config(0, 1);
    end else begin
      ring_load_config(0);
      ring_update_now();
      wait_landed();
    end

    // Phase 2: a fill source three descriptors behind, always-valid descriptors
    if (refused_phase == 0 || refused_phase == 2) begin
      refused_restart(1'b0, 1'b1, 1'b1, cus);
      lag_mode = 1;
      refused_results("fill and rows of CU k after descriptor k + 3");
    end

    // Phase 3: each refused CU's beats before its descriptor, over the first five CUs
    if (refused_phase == 0 || refused_phase == 3) begin
      refused_restart(is_refused(0), 1'b0, 1'b0, cus < 5 ? cus : 5);
      lag_mode = 2;
      refused_results("refused descriptors after their beats");
    end
    // Phase 4: a valid descriptor taken in each cycle around a refused CU's start
    if (refused_phase == 0 || refused_phase == 4) begin
      refused_collide();
    end
    lag_mode = 0;
    $display("refused descriptors in case %s: %s", case_name, refused_phase == 0 ? "phases 1 to 4 passed" : $sformatf("phase %0d passed", refused_phase));
  endtask

  // Watchdog

  task automatic watchdog();
    forever begin
      #(1000.0);
      if ($realtime > real'(timeout_us) * 1000.0) fail($sformatf("run took longer than %0d us of simulated time", timeout_us));
      if (running && res_count < num_cus && $realtime - last_progress > 40000.0 * clk_period) begin
        fail($sformatf("no beat or result moved for %0.0f ns: CU %0d awaited, %0d descriptors, %0d fill beats and %0d original rows taken",
                       $realtime - last_progress, res_count, taken[DESC], taken[FILL], taken[ORG]));
      end
    end
  endtask

  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_period_ns=%f", ring_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("stall=%d", stall_pct));
    void'($value$plusargs("res_stall=%d", res_stall_pct));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("xbad=%s", xbad));
    void'($value$plusargs("case_root=%s", case_root));
    void'($value$plusargs("refused_case=%s", refused_case));
    void'($value$plusargs("refused_phase=%d", refused_phase));
    void'($value$plusargs("take_first=%d", take_first));
    void'($value$plusargs("take_last=%d", take_last));
    xmode = (test_name == "xcheck");
    if ($test$plusargs("quiet")) quiet = 1'b1;
    if ($test$plusargs("runahead")) runahead = 1'b1;
    if ($test$plusargs("timing")) timing = 1'b1;
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 12);

    clk_half = real'(int'(clk_period * 500.0)) / 1000.0;
    clk_period = 2.0 * clk_half;
    ring_half = ring_period / 2.0;
    for (int s = 0; s < 3; s++) begin
      ptr[s] = 0;
      total[s] = 0;
      hold[s] = 1'b0;
      valid_q[s] = 1'b0;
      armed[s] = 1'b0;
      stall[s] = 0;
      stall_left[s] = 0;
      taken[s] = 0;
    end
    $display("test %s, case %s, seed %0d, clk %0.4f ns, ring_clk %0.2f ns", test_name, case_name, seed, clk_period, ring_period);

    // The bench cannot read LANES, since a netlist has no package, so the workload run is given it.
    if (test_name == "workload" && (lanes < 3 || lanes > 5)) fail("the workload needs +lanes=N with N the LANES of the RTL package (3 to 5)");
    if (sweep_step < 1) fail("+sweep_step must be at least 1");
    if (test_name != "xcheck") load_case();

    fork
      run_clk();
      run_ring_clk(ring_half * (0.2 + 1.6 * rand01()));
      watchdog();
    join_none

    case (test_name)
      "workload", "mix", "stalls": test_stream();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "xfer_core": test_xfer_core();
      "xfer_update": test_xfer_update();
      "xfer_ring": test_xfer_ring();
      "scan": test_scan();
      "xcheck": test_xcheck();
      default: fail({"unknown +test=", test_name});
    endcase
    if (refused_case != "") test_refused();

    if (test_name != "xcheck") begin
      $display("%0d results checked, %0d configuration generations, %0d cycles", results_total, gen_count, cyc);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
