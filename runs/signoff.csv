name,figure,value
l2dl,bench_block_cycles,9315
l2dl,cell_area_um2,8592.17
l2dl,core_area_um2,26066.7
l2dl,die_area_um2,26948.5
l2dl,excepted_endpoints,2034
l2dl,exceptions,21
l2dl,hold_slack_ns,0.006157
l2dl,max_delays_ns,1.176
l2dl,period_ns,1.176
l2dl,power_mw,62.3839
l2dl,setup_slack_ns,0.049081
l2dl,synth_cells,50545
l2dl,timed_endpoints,38086
l2dl,wire_length_um,575857
l2dl_dual,bench_block_cycles,4707
l2dl_dual,cell_area_um2,9429.79
l2dl_dual,core_area_um2,27480.4
l2dl_dual,die_area_um2,28385.5
l2dl_dual,excepted_endpoints,2036
l2dl_dual,exceptions,21
l2dl_dual,hold_slack_ns,0.007493
l2dl_dual,max_delays_ns,1.176
l2dl_dual,period_ns,1.176
l2dl_dual,power_mw,65.4458
l2dl_dual,setup_slack_ns,0.042596
l2dl_dual,synth_cells,59799
l2dl_dual,timed_endpoints,38904
l2dl_dual,wire_length_um,599494
l2dl_fast,bench_block_cycles,9315
l2dl_fast,cell_area_um2,8651.29
l2dl_fast,core_area_um2,26066.7
l2dl_fast,die_area_um2,26948.5
l2dl_fast,excepted_endpoints,2034
l2dl_fast,exceptions,21
l2dl_fast,hold_slack_ns,0.006773
l2dl_fast,max_delays_ns,2.176
l2dl_fast,period_ns,1
l2dl_fast,power_mw,72.9234
l2dl_fast,setup_slack_ns,0.021084
l2dl_fast,synth_cells,50387
l2dl_fast,timed_endpoints,38089
l2dl_fast,wire_length_um,599399
