name,figure,value
l2dl,bench_block_cycles,9315
l2dl,cell_area_um2,8538.27
l2dl,core_area_um2,26066.7
l2dl,die_area_um2,26948.5
l2dl,excepted_endpoints,2992
l2dl,exceptions,22
l2dl,hold_slack_ns,0.008424
l2dl,max_delays_ns,1.176
l2dl,period_ns,1.176
l2dl,power_mw,62.3415
l2dl,setup_slack_ns,0.029978
l2dl,synth_cells,50341
l2dl,timed_endpoints,38130
l2dl,wire_length_um,562587
l2dl_dual,bench_block_cycles,4707
l2dl_dual,cell_area_um2,9381.25
l2dl_dual,core_area_um2,27480.4
l2dl_dual,die_area_um2,28385.5
l2dl_dual,excepted_endpoints,2994
l2dl_dual,exceptions,22
l2dl_dual,hold_slack_ns,0.008593
l2dl_dual,max_delays_ns,1.176
l2dl_dual,period_ns,1.176
l2dl_dual,power_mw,65.3782
l2dl_dual,setup_slack_ns,0.03045
l2dl_dual,synth_cells,59933
l2dl_dual,timed_endpoints,38948
l2dl_dual,wire_length_um,594575
l2dl_fast,bench_block_cycles,9315
l2dl_fast,cell_area_um2,8571.67
l2dl_fast,core_area_um2,26066.7
l2dl_fast,die_area_um2,26948.5
l2dl_fast,excepted_endpoints,2994
l2dl_fast,exceptions,22
l2dl_fast,hold_slack_ns,0.007305
l2dl_fast,max_delays_ns,2.176
l2dl_fast,period_ns,1
l2dl_fast,power_mw,73.0383
l2dl_fast,setup_slack_ns,0.027658
l2dl_fast,synth_cells,50369
l2dl_fast,timed_endpoints,38133
l2dl_fast,wire_length_um,576828
