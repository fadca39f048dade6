# floorplan
set utilization 0.52
set aspect 4.0
set margin 1.08
set pair_channel 8.64
set pair_gap 2.16
set halo 1.08
set tap_distance 25

# scan
set chain_count 16

# routing
set signal_layers {M2 M7}
set pin_layers {M4 M5 M6 M7}
