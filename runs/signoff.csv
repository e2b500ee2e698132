name,figure,value
jrx_link,bench_link_samples_per_kcycle,1000
jrx_link,bench_release_to_pin_cycles,12
jrx_link,bench_resync_delay_max_frames,239.89
jrx_link,bench_resync_delay_min_frames,-7.87
jrx_link,bench_resync_spread_cycles,0
jrx_link,cell_area_um2,292287
jrx_link,core_area_um2,749325
jrx_link,die_area_um2,786600
jrx_link,excepted_endpoints,5708
jrx_link,exceptions,12
jrx_link,hold_slack_ns,0.052253
jrx_link,max_delays_ns,57.272
jrx_link,period_ns,7.272
jrx_link,power_mw,18.7978
jrx_link,setup_slack_ns,0.229386
jrx_link,synth_cells,11136
jrx_link,timed_endpoints,23104
jrx_link,wire_length_um,917671
jrx_link_lane_polarity,bench_link_samples_per_kcycle,1000
jrx_link_lane_polarity,bench_release_to_pin_cycles,12
jrx_link_lane_polarity,bench_resync_delay_max_frames,239.89
jrx_link_lane_polarity,bench_resync_delay_min_frames,-7.87
jrx_link_lane_polarity,bench_resync_spread_cycles,0
jrx_link_lane_polarity,cell_area_um2,295185
jrx_link_lane_polarity,core_area_um2,749325
jrx_link_lane_polarity,die_area_um2,786600
jrx_link_lane_polarity,excepted_endpoints,5676
jrx_link_lane_polarity,exceptions,12
jrx_link_lane_polarity,hold_slack_ns,0.04079
jrx_link_lane_polarity,max_delays_ns,57.272
jrx_link_lane_polarity,period_ns,7.272
jrx_link_lane_polarity,power_mw,18.7548
jrx_link_lane_polarity,setup_slack_ns,0.023245
jrx_link_lane_polarity,synth_cells,11123
jrx_link_lane_polarity,timed_endpoints,23070
jrx_link_lane_polarity,wire_length_um,921103
jrx_top,bench_link_samples_per_kcycle,1000
jrx_top,bench_release_to_pin_cycles,12
jrx_top,bench_resync_delay_max_frames,239.89
jrx_top,bench_resync_delay_min_frames,-7.87
jrx_top,bench_resync_spread_cycles,0
jrx_top,cell_area_um2,130731
jrx_top,core_area_um2,3.98535e+06
jrx_top,die_area_um2,4.08449e+06
jrx_top,excepted_endpoints,1820
jrx_top,exceptions,31
jrx_top,hold_slack_ns,0.047393
jrx_top,max_delays_ns,57.272
jrx_top,multicycles,1
jrx_top,period_ns,7.272
jrx_top,power_mw,84.1619
jrx_top,setup_slack_ns,0.450171
jrx_top,synth_cells,2363
jrx_top,timed_endpoints,9979
jrx_top,wire_length_um,845121
jrx_top_lane_polarity,bench_link_samples_per_kcycle,1000
jrx_top_lane_polarity,bench_release_to_pin_cycles,12
jrx_top_lane_polarity,bench_resync_delay_max_frames,239.89
jrx_top_lane_polarity,bench_resync_delay_min_frames,-7.87
jrx_top_lane_polarity,bench_resync_spread_cycles,0
jrx_top_lane_polarity,cell_area_um2,128982
jrx_top_lane_polarity,core_area_um2,3.98535e+06
jrx_top_lane_polarity,die_area_um2,4.08449e+06
jrx_top_lane_polarity,excepted_endpoints,1824
jrx_top_lane_polarity,exceptions,31
jrx_top_lane_polarity,hold_slack_ns,0.0533
jrx_top_lane_polarity,max_delays_ns,57.272
jrx_top_lane_polarity,multicycles,1
jrx_top_lane_polarity,period_ns,7.272
jrx_top_lane_polarity,power_mw,83.9918
jrx_top_lane_polarity,setup_slack_ns,0.191753
jrx_top_lane_polarity,synth_cells,2363
jrx_top_lane_polarity,timed_endpoints,9981
jrx_top_lane_polarity,wire_length_um,837337
