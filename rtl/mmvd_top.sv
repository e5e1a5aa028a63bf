// MMVD refinement array
module mmvd_top
  import mmvd_pkg::*;
(
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // descriptor
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  // reference fill
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [255:0] fill_data,

  // original rows
  input  logic         org_valid,
  output logic         org_ready,
  input  logic [159:0] org_data,

  // result
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // register ring
  input  logic         ring_sdi,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_sdo,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  logic port_rst;
  logic core_rst;
  logic ring_port_rst;
  logic ring_rst;

  mmvd_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .port_rst(port_rst),
    .core_rst(core_rst)
  );

  mmvd_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .port_rst(ring_port_rst),
    .core_rst(ring_rst)
  );

  // register ring and configuration transfer
  logic [RING_BITS-1:0] ring_hold;
  logic                 ring_req;
  logic                 cfg_ack;
  logic                 cfg_want;
  logic [RING_BITS-1:0] cfg;
  logic                 cfg_landed;

  mmvd_ring u_ring (
    .ring_clk(ring_clk),
    .ring_port_rst(ring_port_rst),
    .ring_rst(ring_rst),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .hold(ring_hold),
    .req(ring_req),
    .ack(cfg_ack),
    .want(cfg_want)
  );

  mmvd_cfg_sync u_cfg_sync (
    .clk(clk),
    .core_rst(core_rst),
    .req(ring_req),
    .hold(ring_hold),
    .ack(cfg_ack),
    .want(cfg_want),
    .cfg(cfg),
    .cfg_landed(cfg_landed)
  );

  // input stages
  logic         desc_in_valid;
  logic         desc_in_ready;
  logic [255:0] desc_in_data;
  logic         fill_in_valid;
  logic         fill_in_ready;
  logic [255:0] fill_in_data;
  logic         org_in_valid;
  logic         org_in_ready;
  logic [159:0] org_in_data;

  mmvd_desc_in u_desc_in (
    .clk(clk),
    .port_rst(port_rst),
    .core_rst(core_rst),
    .enable(cfg_landed),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_data(desc_data),
    .out_valid(desc_in_valid),
    .out_ready(desc_in_ready),
    .out_data(desc_in_data)
  );

  mmvd_fill_in u_fill_in (
    .clk(clk),
    .port_rst(port_rst),
    .core_rst(core_rst),
    .enable(cfg_landed),
    .in_valid(fill_valid),
    .in_ready(fill_ready),
    .in_data(fill_data),
    .out_valid(fill_in_valid),
    .out_ready(fill_in_ready),
    .out_data(fill_in_data)
  );

  mmvd_org_in u_org_in (
    .clk(clk),
    .port_rst(port_rst),
    .core_rst(core_rst),
    .enable(cfg_landed),
    .in_valid(org_valid),
    .in_ready(org_ready),
    .in_data(org_data),
    .out_valid(org_in_valid),
    .out_ready(org_in_ready),
    .out_data(org_in_data)
  );

  // sequencer
  logic [1:0]       set_full;
  logic [1:0]       set_release;
  logic [1:0]       copy_ready;
  logic             cu_start;
  logic             cu_start_slot;
  logic [7:0]       cu_start_tag;
  logic             cu_start_error;
  logic [1:0]       cu_retire;
  logic [LANES-1:0] job_valid;
  job_t             job [LANES];
  logic [LANES-1:0] job_ready;
  logic [LANES-1:0] reads_done;
  logic [LANES-1:0] reads_done_cand;
  logic [LANES-1:0] reads_done_ref;
  logic [LANES-1:0] reads_done_filt;
  logic [LANES-1:0] writes_done;
  logic [LANES-1:0] writes_done_cand;

  mmvd_seq u_seq (
    .clk(clk),
    .core_rst(core_rst),
    .desc_valid(desc_in_valid),
    .desc_data(desc_in_data),
    .desc_ready(desc_in_ready),
    .set_full(set_full),
    .set_release(set_release),
    .copy_ready(copy_ready),
    .cu_start(cu_start),
    .cu_start_slot(cu_start_slot),
    .cu_start_tag(cu_start_tag),
    .cu_start_error(cu_start_error),
    .cu_retire(cu_retire),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .reads_done(reads_done),
    .reads_done_cand(reads_done_cand),
    .reads_done_ref(reads_done_ref),
    .reads_done_filt(reads_done_filt),
    .writes_done(writes_done),
    .writes_done_cand(writes_done_cand)
  );

  // writers
  logic             fw_valid;
  logic [3:0]       fw_bank;
  logic [7:0]       fw_addr;
  logic [63:0]      fw_data;
  logic [1:0]       ob_ce;
  logic [1:0]       ob_we;
  logic [1:0][6:0]  ob_addr;
  logic [1:0][63:0] ob_wdata;
  logic [1:0][63:0] ob_rdata;
  logic             org_we;
  logic             org_slot;
  logic [5:0]       org_word;
  logic [63:0]      org_word_data;

  mmvd_fill_wr u_fill_wr (
    .clk(clk),
    .core_rst(core_rst),
    .beat_valid(fill_in_valid),
    .beat_data(fill_in_data),
    .beat_ready(fill_in_ready),
    .fw_valid(fw_valid),
    .fw_bank(fw_bank),
    .fw_addr(fw_addr),
    .fw_data(fw_data),
    .set_full(set_full),
    .set_release(set_release)
  );

  mmvd_org_wr u_org_wr (
    .clk(clk),
    .core_rst(core_rst),
    .row_valid(org_in_valid),
    .row_data(org_in_data),
    .row_ready(org_in_ready),
    .ob_ce(ob_ce),
    .ob_we(ob_we),
    .ob_addr(ob_addr),
    .ob_wdata(ob_wdata),
    .ob_rdata(ob_rdata),
    .org_we(org_we),
    .org_slot(org_slot),
    .org_word(org_word),
    .org_data(org_word_data),
    .copy_ready(copy_ready),
    .cu_retire(cu_retire)
  );

  for (genvar o = 0; o < 2; o++) begin : g_org
    mmvd_sram_128x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(ob_ce[o]),
      .we(ob_we[o]),
      .addr(ob_addr[o]),
      .wdata(ob_wdata[o]),
      .rdata(ob_rdata[o])
    );
  end

  // bank arbiter, banks and read crossbar
  logic [LANES-1:0]       rd_valid;
  logic [LANES-1:0][4:0]  rd_bank;
  logic [LANES-1:0][7:0]  rd_addr;
  logic [LANES-1:0]       rd_grant;
  logic [LANES-1:0]       rd_data_valid;
  logic [LANES-1:0][63:0] rd_data;
  logic [LANES-1:0]       wr_valid;
  logic [LANES-1:0][2:0]  wr_bank;
  logic [LANES-1:0][7:0]  wr_addr;
  logic [LANES-1:0][63:0] wr_data;
  logic [LANES-1:0]       wr_grant;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [BANKS-1:0][63:0] bank_wdata;
  logic [BANKS-1:0][63:0] bank_rdata;
  logic [LANES-1:0]       xb_valid;
  logic [LANES-1:0][4:0]  xb_bank;

  mmvd_bank_arb u_bank_arb (
    .clk(clk),
    .core_rst(core_rst),
    .rd_valid(rd_valid),
    .rd_bank(rd_bank),
    .rd_addr(rd_addr),
    .rd_grant(rd_grant),
    .wr_valid(wr_valid),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_grant(wr_grant),
    .fw_valid(fw_valid),
    .fw_bank(fw_bank),
    .fw_addr(fw_addr),
    .fw_data(fw_data),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .xb_valid(xb_valid),
    .xb_bank(xb_bank)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    mmvd_sram_256x64 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  mmvd_rd_xbar u_rd_xbar (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .bank_rdata(bank_rdata),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .xb_valid(xb_valid),
    .xb_bank(xb_bank),
    .rd_data_valid(rd_data_valid),
    .rd_data(rd_data)
  );

  // lanes
  logic [LANES-1:0]                pair_out_valid;
  logic [LANES-1:0][255:0]         pair_out_row;
  logic [LANES-1:0][LANE_BITS-1:0] pair_out_to;
  logic [LANES-1:0]                pair_out_ready;
  logic [LANES-1:0]                pair_in_valid;
  logic [LANES-1:0][255:0]         pair_in_row;
  logic [LANES-1:0]                pair_in_ready;
  logic [LANES-1:0][LANE_BITS-1:0] pair_in_from;
  logic [LANES-1:0]                ctx_valid;
  logic [LANES-1:0][159:0]         ctx_row;
  logic [LANES-1:0]                ctx_last;
  logic [LANES-1:0][5:0]           ctx_index;
  logic [LANES-1:0]                ctx_cu;
  logic [LANES-1:0]                ctx_w16;
  logic [LANES-1:0]                ctx_h16;
  logic [LANES-1:0]                ctx_ready;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mmvd_lane #(
      .ID(l)
    ) u_lane (
      .clk(clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .job_valid(job_valid[l]),
      .job(job[l]),
      .job_ready(job_ready[l]),
      .reads_done(reads_done[l]),
      .reads_done_cand(reads_done_cand[l]),
      .reads_done_ref(reads_done_ref[l]),
      .reads_done_filt(reads_done_filt[l]),
      .writes_done(writes_done[l]),
      .writes_done_cand(writes_done_cand[l]),
      .rd_valid(rd_valid[l]),
      .rd_bank(rd_bank[l]),
      .rd_addr(rd_addr[l]),
      .rd_grant(rd_grant[l]),
      .rd_data_valid(rd_data_valid[l]),
      .rd_data(rd_data[l]),
      .wr_valid(wr_valid[l]),
      .wr_bank(wr_bank[l]),
      .wr_addr(wr_addr[l]),
      .wr_data(wr_data[l]),
      .wr_grant(wr_grant[l]),
      .pair_out_valid(pair_out_valid[l]),
      .pair_out_row(pair_out_row[l]),
      .pair_out_to(pair_out_to[l]),
      .pair_out_ready(pair_out_ready[l]),
      .pair_in_valid(pair_in_valid[l]),
      .pair_in_row(pair_in_row[l]),
      .pair_in_ready(pair_in_ready[l]),
      .pair_in_from(pair_in_from[l]),
      .ctx_valid(ctx_valid[l]),
      .ctx_row(ctx_row[l]),
      .ctx_last(ctx_last[l]),
      .ctx_index(ctx_index[l]),
      .ctx_cu(ctx_cu[l]),
      .ctx_w16(ctx_w16[l]),
      .ctx_h16(ctx_h16[l]),
      .ctx_ready(ctx_ready[l])
    );
  end

  // pair rows: a primary takes the row of the lane it names, if that lane sends to it
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pair_in_valid[l] = 1'b0;
      pair_in_row[l] = '0;
      pair_out_ready[l] = 1'b0;
      for (int s = 0; s < LANES; s++) begin
        if (pair_in_from[l] == LANE_BITS'(s)) begin
          pair_in_valid[l] = pair_out_valid[s] && pair_out_to[s] == LANE_BITS'(l);
          pair_in_row[l] = pair_out_row[s];
        end
        if (pair_out_to[l] == LANE_BITS'(s)) begin
          pair_out_ready[l] = pair_in_ready[s] && pair_in_from[s] == LANE_BITS'(l);
        end
      end
    end
  end

  // SATD, cost and result
  logic        sv_valid;
  logic [5:0]  sv_index;
  logic        sv_cu;
  logic [21:0] sv_satd;
  logic        res_valid_int;
  logic [63:0] res_word;
  logic        res_taken;

  mmvd_satd u_satd (
    .clk(clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .ctx_valid(ctx_valid),
    .ctx_row(ctx_row),
    .ctx_last(ctx_last),
    .ctx_index(ctx_index),
    .ctx_cu(ctx_cu),
    .ctx_w16(ctx_w16),
    .ctx_h16(ctx_h16),
    .ctx_ready(ctx_ready),
    .org_we(org_we),
    .org_slot(org_slot),
    .org_word(org_word),
    .org_data(org_word_data),
    .sv_valid(sv_valid),
    .sv_index(sv_index),
    .sv_cu(sv_cu),
    .sv_satd(sv_satd)
  );

  mmvd_cost u_cost (
    .clk(clk),
    .core_rst(core_rst),
    .cu_start(cu_start),
    .cu_start_slot(cu_start_slot),
    .cu_start_tag(cu_start_tag),
    .cu_start_error(cu_start_error),
    .cfg(cfg),
    .sv_valid(sv_valid),
    .sv_index(sv_index),
    .sv_cu(sv_cu),
    .sv_satd(sv_satd),
    .res_valid_int(res_valid_int),
    .res_word(res_word),
    .res_taken(res_taken),
    .cu_retire(cu_retire)
  );

  mmvd_res_out u_res_out (
    .clk(clk),
    .port_rst(port_rst),
    .in_valid(res_valid_int),
    .in_data(res_word),
    .in_taken(res_taken),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // The scan step stitches the chains and rewires these ports.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
