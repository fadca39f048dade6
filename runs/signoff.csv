name,figure,value
l2dl,bench_block_cycles,9315
l2dl,cell_area_um2,9129.24
l2dl,core_area_um2,26066.7
l2dl,die_area_um2,26948.5
l2dl,excepted_endpoints,2022
l2dl,exceptions,21
l2dl,hold_slack_ns,0.011339
l2dl,max_delays_ns,1.176
l2dl,period_ns,1.176
l2dl,power_mw,101.664
l2dl,setup_slack_ns,0.107882
l2dl,synth_cells,50558
l2dl,timed_endpoints,38034
l2dl,wire_length_um,552516
l2dl_eco1,bench_block_cycles,9315
l2dl_eco1,cell_area_um2,9133.01
l2dl_eco1,core_area_um2,26066.7
l2dl_eco1,die_area_um2,26948.5
l2dl_eco1,excepted_endpoints,2034
l2dl_eco1,exceptions,21
l2dl_eco1,hold_slack_ns,0.011427
l2dl_eco1,max_delays_ns,1.176
l2dl_eco1,period_ns,1.176
l2dl_eco1,power_mw,101.664
l2dl_eco1,setup_slack_ns,0.107876
l2dl_eco1,synth_cells,50517
l2dl_eco1,timed_endpoints,38047
l2dl_eco1,wire_length_um,552710
