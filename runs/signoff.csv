name,figure,value
kfec,bench_egress_words_per_kcycle,1000
kfec,bench_ingress_words_per_kcycle,1000
kfec,cell_area_um2,2177.44
kfec,core_area_um2,115852
kfec,die_area_um2,116216
kfec,excepted_endpoints,592
kfec,exceptions,17
kfec,hold_slack_ns,0.006566
kfec,max_delays_ns,10.98
kfec,period_ns,0.98
kfec,power_mw,285.496
kfec,setup_slack_ns,0.045057
kfec,synth_cells,7873
kfec,timed_endpoints,21317
kfec,wire_length_um,411723
kfec_eco,bench_egress_words_per_kcycle,1000
kfec_eco,bench_ingress_words_per_kcycle,1000
kfec_eco,cell_area_um2,2177.44
kfec_eco,core_area_um2,115852
kfec_eco,die_area_um2,116216
kfec_eco,excepted_endpoints,592
kfec_eco,exceptions,17
kfec_eco,hold_slack_ns,0.006566
kfec_eco,max_delays_ns,10.943
kfec_eco,period_ns,0.943
kfec_eco,power_mw,291.171
kfec_eco,setup_slack_ns,0.026562
kfec_eco,synth_cells,7873
kfec_eco,timed_endpoints,21317
kfec_eco,wire_length_um,411723
kfec_fmgr,bench_egress_words_per_kcycle,1000
kfec_fmgr,bench_ingress_words_per_kcycle,1000
kfec_fmgr,cell_area_um2,4415.31
kfec_fmgr,core_area_um2,10435.3
kfec_fmgr,die_area_um2,10458.8
kfec_fmgr,excepted_endpoints,0
kfec_fmgr,exceptions,3
kfec_fmgr,hold_slack_ns,0.010167
kfec_fmgr,period_ns,0.98
kfec_fmgr,power_mw,22.7983
kfec_fmgr,setup_slack_ns,0.006039
kfec_fmgr,synth_cells,24965
kfec_fmgr,timed_endpoints,30105
kfec_fmgr,wire_length_um,187554
kfec_fmgr_eco,bench_egress_words_per_kcycle,1000
kfec_fmgr_eco,bench_ingress_words_per_kcycle,1000
kfec_fmgr_eco,cell_area_um2,4415.31
kfec_fmgr_eco,core_area_um2,10435.3
kfec_fmgr_eco,die_area_um2,10458.8
kfec_fmgr_eco,excepted_endpoints,0
kfec_fmgr_eco,exceptions,3
kfec_fmgr_eco,hold_slack_ns,0.010167
kfec_fmgr_eco,period_ns,0.943
kfec_fmgr_eco,power_mw,23.3673
kfec_fmgr_eco,setup_slack_ns,0.00773
kfec_fmgr_eco,synth_cells,24965
kfec_fmgr_eco,timed_endpoints,30105
kfec_fmgr_eco,wire_length_um,187553
kfec_slice,bench_egress_words_per_kcycle,1000
kfec_slice,bench_ingress_words_per_kcycle,1000
kfec_slice,cell_area_um2,3951.6
kfec_slice,core_area_um2,17695.8
kfec_slice,die_area_um2,17805
kfec_slice,excepted_endpoints,0
kfec_slice,exceptions,3
kfec_slice,hold_slack_ns,0.005291
kfec_slice,period_ns,0.98
kfec_slice,power_mw,64.0074
kfec_slice,setup_slack_ns,0.05685
kfec_slice,synth_cells,21644
kfec_slice,timed_endpoints,19916
kfec_slice,wire_length_um,279908
kfec_slice_eco,bench_egress_words_per_kcycle,1000
kfec_slice_eco,bench_ingress_words_per_kcycle,1000
kfec_slice_eco,cell_area_um2,3951.6
kfec_slice_eco,core_area_um2,17695.8
kfec_slice_eco,die_area_um2,17805
kfec_slice_eco,excepted_endpoints,0
kfec_slice_eco,exceptions,3
kfec_slice_eco,hold_slack_ns,0.005291
kfec_slice_eco,period_ns,0.943
kfec_slice_eco,power_mw,65.2195
kfec_slice_eco,setup_slack_ns,0.01985
kfec_slice_eco,synth_cells,21644
kfec_slice_eco,timed_endpoints,19916
kfec_slice_eco,wire_length_um,279908
