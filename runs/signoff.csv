name,figure,value
acx,bench_mdct_cycles,740
acx,bench_vq_abort_cycles,271
acx,bench_vq_full_cycles,525
acx,bench_vq_lane_codewords,256
acx,bench_vq_search_cycles,512
acx,cell_area_um2,908601
acx,core_area_um2,2.91841e+06
acx,die_area_um2,2.99444e+06
acx,excepted_endpoints,1834
acx,exceptions,12
acx,hold_slack_ns,0.128598
acx,max_delays_ns,28.695
acx,period_ns,8.695
acx,power_mw,30.6165
acx,setup_slack_ns,0.665421
acx,synth_cells,38907
acx,timed_endpoints,30261
acx,vq_cycles_per_lane_codeword,2
acx,wire_length_um,4.73949e+06
acx_compact,bench_mdct_cycles,740
acx_compact,bench_vq_abort_cycles,271
acx_compact,bench_vq_full_cycles,525
acx_compact,bench_vq_lane_codewords,256
acx_compact,bench_vq_search_cycles,512
acx_compact,cell_area_um2,901073
acx_compact,core_area_um2,2.29195e+06
acx_compact,die_area_um2,2.35938e+06
acx_compact,excepted_endpoints,1834
acx_compact,exceptions,12
acx_compact,hold_slack_ns,0.07207
acx_compact,max_delays_ns,28.695
acx_compact,period_ns,8.695
acx_compact,power_mw,29.8242
acx_compact,setup_slack_ns,0.640004
acx_compact,synth_cells,38909
acx_compact,timed_endpoints,30261
acx_compact,vq_cycles_per_lane_codeword,2
acx_compact,wire_length_um,4.77305e+06
acx_eco1,bench_mdct_cycles,740
acx_eco1,bench_vq_abort_cycles,271
acx_eco1,bench_vq_full_cycles,525
acx_eco1,bench_vq_lane_codewords,256
acx_eco1,bench_vq_search_cycles,512
acx_eco1,cell_area_um2,901613
acx_eco1,core_area_um2,2.91841e+06
acx_eco1,die_area_um2,2.99444e+06
acx_eco1,excepted_endpoints,1834
acx_eco1,exceptions,12
acx_eco1,hold_slack_ns,0.093933
acx_eco1,max_delays_ns,28.695
acx_eco1,period_ns,8.695
acx_eco1,power_mw,30.168
acx_eco1,setup_slack_ns,0.702584
acx_eco1,synth_cells,38909
acx_eco1,timed_endpoints,30261
acx_eco1,vq_cycles_per_lane_codeword,2
acx_eco1,wire_length_um,4.62057e+06
acx_fast,bench_mdct_cycles,740
acx_fast,bench_vq_abort_cycles,271
acx_fast,bench_vq_full_cycles,525
acx_fast,bench_vq_lane_codewords,256
acx_fast,bench_vq_search_cycles,512
acx_fast,cell_area_um2,939293
acx_fast,core_area_um2,2.91841e+06
acx_fast,die_area_um2,2.99444e+06
acx_fast,excepted_endpoints,1834
acx_fast,exceptions,16
acx_fast,hold_slack_ns,0.085871
acx_fast,max_delays_ns,36.387
acx_fast,period_ns,7.692
acx_fast,power_mw,33.3558
acx_fast,setup_slack_ns,0.340241
acx_fast,synth_cells,39647
acx_fast,timed_endpoints,31809
acx_fast,vq_cycles_per_lane_codeword,2
acx_fast,wire_length_um,4.64951e+06
acx_lanes5,bench_mdct_cycles,740
acx_lanes5,bench_vq_abort_cycles,220
acx_lanes5,bench_vq_full_cycles,424
acx_lanes5,bench_vq_lane_codewords,205
acx_lanes5,bench_vq_search_cycles,409
acx_lanes5,cell_area_um2,963488
acx_lanes5,core_area_um2,3.12796e+06
acx_lanes5,die_area_um2,3.20666e+06
acx_lanes5,excepted_endpoints,1906
acx_lanes5,exceptions,12
acx_lanes5,hold_slack_ns,0.053984
acx_lanes5,max_delays_ns,28.695
acx_lanes5,period_ns,8.695
acx_lanes5,power_mw,31.591
acx_lanes5,setup_slack_ns,0.746867
acx_lanes5,synth_cells,42004
acx_lanes5,timed_endpoints,32274
acx_lanes5,vq_cycles_per_lane_codeword,1.99512
acx_lanes5,wire_length_um,5.3934e+06
