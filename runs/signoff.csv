name,figure,value
rze,bench_mbist_cycles,5208
rze,bench_throughput_mpps,2113.8
rze,cell_area_um2,7786.29
rze,core_area_um2,30730.1
rze,die_area_um2,31740.8
rze,excepted_endpoints,1478
rze,exceptions,13
rze,hold_slack_ns,0.009388
rze,max_delays_ns,10.941
rze,period_ns,0.941
rze,power_mw,92.3112
rze,setup_slack_ns,0.037732
rze,synth_cells,41152
rze,timed_endpoints,53605
rze,wire_length_um,319569
rze_eco,bench_mbist_cycles,5208
rze_eco,bench_throughput_mpps,2113.8
rze_eco,cell_area_um2,7862.85
rze_eco,core_area_um2,30730.1
rze_eco,die_area_um2,31740.8
rze_eco,excepted_endpoints,1646
rze_eco,exceptions,13
rze_eco,hold_slack_ns,0.00484
rze_eco,max_delays_ns,10.941
rze_eco,period_ns,0.941
rze_eco,power_mw,92.5069
rze_eco,setup_slack_ns,0.037732
rze_eco,synth_cells,42363
rze_eco,timed_endpoints,54109
rze_eco,wire_length_um,329139
rze_fast,bench_mbist_cycles,5223
rze_fast,bench_throughput_mpps,2387.8
rze_fast,cell_area_um2,8070.89
rze_fast,core_area_um2,30730.1
rze_fast,die_area_um2,31740.8
rze_fast,excepted_endpoints,1630
rze_fast,exceptions,13
rze_fast,hold_slack_ns,0.01025
rze_fast,max_delays_ns,10.833
rze_fast,period_ns,0.833
rze_fast,power_mw,105.492
rze_fast,setup_slack_ns,0.023514
rze_fast,synth_cells,42462
rze_fast,timed_endpoints,53605
rze_fast,wire_length_um,338193
rze_fastfix,bench_mbist_cycles,5223
rze_fastfix,bench_throughput_mpps,2387.8
rze_fastfix,cell_area_um2,8045.1
rze_fastfix,core_area_um2,30730.1
rze_fastfix,die_area_um2,31740.8
rze_fastfix,excepted_endpoints,1654
rze_fastfix,exceptions,13
rze_fastfix,hold_slack_ns,0.010525
rze_fastfix,max_delays_ns,10.833
rze_fastfix,period_ns,0.833
rze_fastfix,power_mw,105.401
rze_fastfix,setup_slack_ns,0.028502
rze_fastfix,synth_cells,42649
rze_fastfix,timed_endpoints,53605
rze_fastfix,wire_length_um,349129
rze_lp,bench_mbist_cycles,5208
rze_lp,bench_throughput_mpps,2113.8
rze_lp,cell_area_um2,7272.12
rze_lp,core_area_um2,30730.1
rze_lp,die_area_um2,31740.8
rze_lp,excepted_endpoints,1394
rze_lp,exceptions,13
rze_lp,hold_slack_ns,0.009134
rze_lp,logic_power_mw,17.469
rze_lp,max_delays_ns,10.941
rze_lp,period_ns,0.941
rze_lp,power_mw,87.373
rze_lp,setup_slack_ns,0.008661
rze_lp,synth_cells,38453
rze_lp,timed_endpoints,54542
rze_lp,wire_length_um,305010
rze_lpfix,bench_mbist_cycles,5208
rze_lpfix,bench_throughput_mpps,2113.8
rze_lpfix,cell_area_um2,7389.09
rze_lpfix,core_area_um2,30730.1
rze_lpfix,die_area_um2,31740.8
rze_lpfix,excepted_endpoints,1378
rze_lpfix,exceptions,13
rze_lpfix,hold_slack_ns,0.005602
rze_lpfix,logic_power_mw,18.3105
rze_lpfix,max_delays_ns,10.941
rze_lpfix,period_ns,0.941
rze_lpfix,power_mw,88.2145
rze_lpfix,setup_slack_ns,0.044851
rze_lpfix,synth_cells,38554
rze_lpfix,timed_endpoints,54542
rze_lpfix,wire_length_um,308240
rze_metal,bench_mbist_cycles,5208
rze_metal,bench_throughput_mpps,2113.8
rze_metal,cell_area_um2,7936.01
rze_metal,core_area_um2,30730.1
rze_metal,die_area_um2,31740.8
rze_metal,excepted_endpoints,1650
rze_metal,exceptions,13
rze_metal,hold_slack_ns,0.004644
rze_metal,max_delays_ns,10.941
rze_metal,period_ns,0.941
rze_metal,power_mw,92.6124
rze_metal,setup_slack_ns,0.037224
rze_metal,synth_cells,41752
rze_metal,timed_endpoints,54313
rze_metal,wire_length_um,330755
rze_spare,bench_mbist_cycles,5208
rze_spare,bench_throughput_mpps,2113.8
rze_spare,cell_area_um2,7936.01
rze_spare,core_area_um2,30730.1
rze_spare,die_area_um2,31740.8
rze_spare,excepted_endpoints,1646
rze_spare,exceptions,13
rze_spare,hold_slack_ns,0.004646
rze_spare,max_delays_ns,10.941
rze_spare,period_ns,0.941
rze_spare,power_mw,92.6115
rze_spare,setup_slack_ns,0.037224
rze_spare,synth_cells,42363
rze_spare,timed_endpoints,54301
rze_spare,wire_length_um,330415
rze_wide,bench_mbist_cycles,5208
rze_wide,bench_throughput_mpps,2113.8
rze_wide,cell_area_um2,8250.14
rze_wide,core_area_um2,31318.4
rze_wide,die_area_um2,32549.1
rze_wide,excepted_endpoints,1730
rze_wide,exceptions,13
rze_wide,hold_slack_ns,0.00733
rze_wide,max_delays_ns,10.941
rze_wide,period_ns,0.941
rze_wide,power_mw,94.1839
rze_wide,setup_slack_ns,0.047293
rze_wide,synth_cells,43590
rze_wide,timed_endpoints,57413
rze_wide,wire_length_um,344880
rze_widefix,bench_mbist_cycles,5208
rze_widefix,bench_throughput_mpps,2113.8
rze_widefix,cell_area_um2,8278.28
rze_widefix,core_area_um2,31318.4
rze_widefix,die_area_um2,32549.1
rze_widefix,excepted_endpoints,1914
rze_widefix,exceptions,13
rze_widefix,hold_slack_ns,0.008304
rze_widefix,max_delays_ns,10.941
rze_widefix,period_ns,0.941
rze_widefix,power_mw,94.1161
rze_widefix,setup_slack_ns,0.034031
rze_widefix,synth_cells,44125
rze_widefix,timed_endpoints,57413
rze_widefix,wire_length_um,348984
