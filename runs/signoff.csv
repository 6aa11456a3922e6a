name,figure,value
bude_chn,bench_cycles_per_sample,3.941
bude_chn,bench_window_end_ns,75459
bude_chn,bench_window_start_ns,28000.4
bude_chn,cell_area_um2,866176
bude_chn,core_area_um2,2.80853e+06
bude_chn,die_area_um2,2.86746e+06
bude_chn,excepted_endpoints,166
bude_chn,exceptions,18
bude_chn,hold_slack_ns,0.054631
bude_chn,max_delays_ns,7.27
bude_chn,period_ns,7.27
bude_chn,power_mw,58.9622
bude_chn,setup_slack_ns,0.3287
bude_chn,synth_cells,35965
bude_chn,timed_endpoints,50711
bude_chn,wire_length_um,3.50196e+06
bude_chn_bist,bench_cycles_per_sample,3.941
bude_chn_bist,bench_window_end_ns,64921.9
bude_chn_bist,bench_window_start_ns,24121.9
bude_chn_bist,cell_area_um2,922780
bude_chn_bist,core_area_um2,1.60141e+06
bude_chn_bist,die_area_um2,1.64598e+06
bude_chn_bist,excepted_endpoints,166
bude_chn_bist,exceptions,18
bude_chn_bist,hold_slack_ns,0.056045
bude_chn_bist,max_delays_ns,6.25
bude_chn_bist,period_ns,6.25
bude_chn_bist,power_mw,55.1142
bude_chn_bist,setup_slack_ns,0.227518
bude_chn_bist,synth_cells,37113
bude_chn_bist,timed_endpoints,54101
bude_chn_bist,wire_length_um,3.20806e+06
bude_chn_bist_fill,bench_cycles_per_sample,3.941
bude_chn_bist_fill,bench_window_end_ns,64921.9
bude_chn_bist_fill,bench_window_start_ns,24121.9
bude_chn_bist_fill,cell_area_um2,922780
bude_chn_bist_fill,core_area_um2,1.60141e+06
bude_chn_bist_fill,die_area_um2,1.64598e+06
bude_chn_bist_fill,excepted_endpoints,166
bude_chn_bist_fill,exceptions,18
bude_chn_bist_fill,hold_slack_ns,0.056045
bude_chn_bist_fill,max_delays_ns,6.25
bude_chn_bist_fill,period_ns,6.25
bude_chn_bist_fill,power_mw,55.1142
bude_chn_bist_fill,setup_slack_ns,0.227518
bude_chn_bist_fill,synth_cells,37113
bude_chn_bist_fill,timed_endpoints,54101
bude_chn_bist_fill,wire_length_um,3.20806e+06
bude_chn_drain,bench_cycles_per_sample,3.941
bude_chn_drain,bench_disable_discarded,140
bude_chn_drain,bench_disable_sent,105
bude_chn_drain,bench_window_end_ns,64921.9
bude_chn_drain,bench_window_start_ns,24121.9
bude_chn_drain,cell_area_um2,923555
bude_chn_drain,core_area_um2,1.60141e+06
bude_chn_drain,die_area_um2,1.64598e+06
bude_chn_drain,excepted_endpoints,166
bude_chn_drain,exceptions,18
bude_chn_drain,hold_slack_ns,0.056384
bude_chn_drain,max_delays_ns,6.25
bude_chn_drain,period_ns,6.25
bude_chn_drain,power_mw,55.1842
bude_chn_drain,setup_slack_ns,0.171264
bude_chn_drain,synth_cells,37190
bude_chn_drain,timed_endpoints,54122
bude_chn_drain,wire_length_um,3.22447e+06
bude_chn_f160,bench_cycles_per_sample,3.941
bude_chn_f160,bench_window_end_ns,64921.9
bude_chn_f160,bench_window_start_ns,24121.9
bude_chn_f160,cell_area_um2,861185
bude_chn_f160,core_area_um2,2.80853e+06
bude_chn_f160,die_area_um2,2.86746e+06
bude_chn_f160,excepted_endpoints,166
bude_chn_f160,exceptions,18
bude_chn_f160,hold_slack_ns,0.043988
bude_chn_f160,max_delays_ns,6.25
bude_chn_f160,period_ns,6.25
bude_chn_f160,power_mw,54.0596
bude_chn_f160,setup_slack_ns,0.264454
bude_chn_f160,synth_cells,35097
bude_chn_f160,timed_endpoints,51000
bude_chn_f160,wire_length_um,3.24693e+06
bude_chn_fill,bench_cycles_per_sample,3.941
bude_chn_fill,bench_window_end_ns,64921.9
bude_chn_fill,bench_window_start_ns,24121.9
bude_chn_fill,cell_area_um2,877125
bude_chn_fill,core_area_um2,1.60141e+06
bude_chn_fill,die_area_um2,1.64598e+06
bude_chn_fill,excepted_endpoints,166
bude_chn_fill,exceptions,18
bude_chn_fill,hold_slack_ns,0.031773
bude_chn_fill,max_delays_ns,6.25
bude_chn_fill,period_ns,6.25
bude_chn_fill,power_mw,53.8038
bude_chn_fill,setup_slack_ns,0.161666
bude_chn_fill,synth_cells,35069
bude_chn_fill,timed_endpoints,51180
bude_chn_fill,wire_length_um,3.01184e+06
bude_chn_lp,bench_cycles_per_sample,3.941
bude_chn_lp,bench_window_end_ns,75459
bude_chn_lp,bench_window_start_ns,28000.4
bude_chn_lp,cell_area_um2,851099
bude_chn_lp,core_area_um2,2.80853e+06
bude_chn_lp,die_area_um2,2.86746e+06
bude_chn_lp,excepted_endpoints,166
bude_chn_lp,exceptions,18
bude_chn_lp,hold_slack_ns,0.060608
bude_chn_lp,max_delays_ns,7.27
bude_chn_lp,period_ns,7.27
bude_chn_lp,power_mw,46.1147
bude_chn_lp,setup_slack_ns,0.473504
bude_chn_lp,synth_cells,35097
bude_chn_lp,timed_endpoints,51000
bude_chn_lp,wire_length_um,3.17221e+06
bude_chn_metal,bench_cycles_per_sample,3.941
bude_chn_metal,bench_window_end_ns,64921.9
bude_chn_metal,bench_window_start_ns,24121.9
bude_chn_metal,cell_area_um2,886068
bude_chn_metal,core_area_um2,2.80853e+06
bude_chn_metal,die_area_um2,2.86746e+06
bude_chn_metal,excepted_endpoints,166
bude_chn_metal,exceptions,18
bude_chn_metal,hold_slack_ns,0.047755
bude_chn_metal,max_delays_ns,6.25
bude_chn_metal,period_ns,6.25
bude_chn_metal,power_mw,54.7544
bude_chn_metal,setup_slack_ns,0.257688
bude_chn_metal,synth_cells,35069
bude_chn_metal,timed_endpoints,51210
bude_chn_metal,wire_length_um,3.30506e+06
bude_chn_rect,bench_cycles_per_sample,3.941
bude_chn_rect,bench_window_end_ns,64921.9
bude_chn_rect,bench_window_start_ns,24121.9
bude_chn_rect,cell_area_um2,877125
bude_chn_rect,core_area_um2,1.60141e+06
bude_chn_rect,die_area_um2,1.64598e+06
bude_chn_rect,excepted_endpoints,166
bude_chn_rect,exceptions,18
bude_chn_rect,hold_slack_ns,0.031773
bude_chn_rect,max_delays_ns,6.25
bude_chn_rect,period_ns,6.25
bude_chn_rect,power_mw,53.8038
bude_chn_rect,setup_slack_ns,0.161666
bude_chn_rect,synth_cells,35069
bude_chn_rect,timed_endpoints,51180
bude_chn_rect,wire_length_um,3.01184e+06
bude_chn_sat,bench_cycles_per_sample,3.941
bude_chn_sat,bench_window_end_ns,75459
bude_chn_sat,bench_window_start_ns,28000.4
bude_chn_sat,cell_area_um2,871846
bude_chn_sat,core_area_um2,2.80853e+06
bude_chn_sat,die_area_um2,2.86746e+06
bude_chn_sat,excepted_endpoints,166
bude_chn_sat,exceptions,18
bude_chn_sat,hold_slack_ns,0.056001
bude_chn_sat,max_delays_ns,7.27
bude_chn_sat,period_ns,7.27
bude_chn_sat,power_mw,59.1009
bude_chn_sat,setup_slack_ns,0.259916
bude_chn_sat,synth_cells,36199
bude_chn_sat,timed_endpoints,50976
bude_chn_sat,wire_length_um,3.58691e+06
bude_chn_spare,bench_cycles_per_sample,3.941
bude_chn_spare,bench_window_end_ns,64921.9
bude_chn_spare,bench_window_start_ns,24121.9
bude_chn_spare,cell_area_um2,886068
bude_chn_spare,core_area_um2,2.80853e+06
bude_chn_spare,die_area_um2,2.86746e+06
bude_chn_spare,excepted_endpoints,166
bude_chn_spare,exceptions,18
bude_chn_spare,hold_slack_ns,0.048064
bude_chn_spare,max_delays_ns,6.25
bude_chn_spare,period_ns,6.25
bude_chn_spare,power_mw,54.86
bude_chn_spare,setup_slack_ns,0.312311
bude_chn_spare,synth_cells,35097
bude_chn_spare,timed_endpoints,51189
bude_chn_spare,wire_length_um,3.30008e+06
