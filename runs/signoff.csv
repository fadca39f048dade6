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
