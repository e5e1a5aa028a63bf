name,figure,value
mmvd,bench_bi16_cycles,6259
mmvd,bench_lanes,3
mmvd,bi16_lane_cycles,18777
mmvd,cell_area_um2,17010.7
mmvd,core_area_um2,84358.7
mmvd,die_area_um2,86897.7
mmvd,excepted_endpoints,604
mmvd,exceptions,18
mmvd,hold_slack_ns,0.004674
mmvd,max_delays_ns,0.84
mmvd,period_ns,0.8417
mmvd,power_mw,109.415
mmvd,setup_slack_ns,0.010303
mmvd,synth_cells,79919
mmvd,timed_endpoints,115364
mmvd,wire_length_um,903772
mmvd_b0,bench_bi16_cycles,6311
mmvd_b0,bench_lanes,3
mmvd_b0,bi16_lane_cycles,18933
mmvd_b0,cell_area_um2,17025.3
mmvd_b0,core_area_um2,84358.7
mmvd_b0,die_area_um2,86897.7
mmvd_b0,excepted_endpoints,608
mmvd_b0,exceptions,18
mmvd_b0,hold_slack_ns,0.004675
mmvd_b0,max_delays_ns,0.84
mmvd_b0,period_ns,0.8417
mmvd_b0,power_mw,109.52
mmvd_b0,setup_slack_ns,0.010147
mmvd_b0,synth_cells,80800
mmvd_b0,timed_endpoints,115408
mmvd_b0,wire_length_um,906329
mmvd_c0,bench_bi16_cycles,6311
mmvd_c0,bench_lanes,3
mmvd_c0,bi16_lane_cycles,18933
mmvd_c0,cell_area_um2,17165.3
mmvd_c0,core_area_um2,84358.7
mmvd_c0,die_area_um2,86897.7
mmvd_c0,excepted_endpoints,608
mmvd_c0,exceptions,18
mmvd_c0,hold_slack_ns,0.003474
mmvd_c0,max_delays_ns,0.8
mmvd_c0,period_ns,0.8
mmvd_c0,power_mw,118.561
mmvd_c0,setup_slack_ns,0.014718
mmvd_c0,synth_cells,79681
mmvd_c0,timed_endpoints,115408
mmvd_c0,wire_length_um,930006
