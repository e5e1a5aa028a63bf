rtl/mmvd_pkg.sv
rtl/mmvd_sync.sv
rtl/mmvd_reset_sync.sv
rtl/mmvd_clock_gate.sv
rtl/mmvd_sram_256x64.sv
rtl/mmvd_sram_128x64.sv
rtl/mmvd_skid.sv
rtl/mmvd_desc_in.sv
rtl/mmvd_fill_in.sv
rtl/mmvd_org_in.sv
rtl/mmvd_ring.sv
rtl/mmvd_cfg_sync.sv
rtl/mmvd_offset_gen.sv
rtl/mmvd_seq.sv
rtl/mmvd_fill_wr.sv
rtl/mmvd_org_wr.sv
rtl/mmvd_grant.sv
rtl/mmvd_bank_arb.sv
rtl/mmvd_rd_xbar.sv
rtl/mmvd_hfilt.sv
rtl/mmvd_vfilt.sv
rtl/mmvd_biavg.sv
rtl/mmvd_lane.sv
rtl/mmvd_satd.sv
rtl/mmvd_cost.sv
rtl/mmvd_res_out.sv
rtl/mmvd_top.sv
