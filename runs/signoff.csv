name,figure,value
l2dl,bench_block_cycles,9315
l2dl,cell_area_um2,8587.59
l2dl,core_area_um2,26066.7
l2dl,die_area_um2,26948.5
l2dl,excepted_endpoints,2988
l2dl,exceptions,22
l2dl,hold_slack_ns,0.008488
l2dl,max_delays_ns,1.176
l2dl,period_ns,1.176
l2dl,power_mw,62.427
l2dl,setup_slack_ns,0.026649
l2dl,synth_cells,50188
l2dl,timed_endpoints,38133
l2dl,wire_length_um,572413
l2dl_dual,bench_block_cycles,4707
l2dl_dual,cell_area_um2,9345.78
l2dl_dual,core_area_um2,27480.4
l2dl_dual,die_area_um2,28385.5
l2dl_dual,excepted_endpoints,2990
l2dl_dual,exceptions,22
l2dl_dual,hold_slack_ns,0.006676
l2dl_dual,max_delays_ns,1.176
l2dl_dual,period_ns,1.176
l2dl_dual,power_mw,65.3398
l2dl_dual,setup_slack_ns,0.020891
l2dl_dual,synth_cells,59575
l2dl_dual,timed_endpoints,38951
l2dl_dual,wire_length_um,593996
l2dl_fast,bench_block_cycles,9315
l2dl_fast,cell_area_um2,8582.63
l2dl_fast,core_area_um2,26066.7
l2dl_fast,die_area_um2,26948.5
l2dl_fast,excepted_endpoints,2990
l2dl_fast,exceptions,22
l2dl_fast,hold_slack_ns,0.007457
l2dl_fast,max_delays_ns,2.176
l2dl_fast,period_ns,1
l2dl_fast,power_mw,73.0551
l2dl_fast,setup_slack_ns,0.021139
l2dl_fast,synth_cells,50287
l2dl_fast,timed_endpoints,38136
l2dl_fast,wire_length_um,595619
