name,figure,value
rs_encoder,bench_cycles_per_beat,1.1903
rs_encoder,cell_area_um2,11507.4
rs_encoder,core_area_um2,28653.3
rs_encoder,die_area_um2,42807.9
rs_encoder,excepted_endpoints,1148
rs_encoder,exceptions,15
rs_encoder,hold_slack_ns,0.012254
rs_encoder,max_delays_ns,0.9375
rs_encoder,period_ns,0.9375
rs_encoder,power_mw,87.1774
rs_encoder,setup_slack_ns,0.01785
rs_encoder,synth_cells,64578
rs_encoder,timed_endpoints,67351
rs_encoder,wire_length_um,1.09449e+06
rs_encoder-eco,bench_cycles_per_beat,1.1903
rs_encoder-eco,cell_area_um2,11584.9
rs_encoder-eco,core_area_um2,28653.3
rs_encoder-eco,die_area_um2,42807.9
rs_encoder-eco,excepted_endpoints,1148
rs_encoder-eco,exceptions,15
rs_encoder-eco,hold_slack_ns,0.012795
rs_encoder-eco,max_delays_ns,0.9375
rs_encoder-eco,period_ns,0.9375
rs_encoder-eco,power_mw,87.1944
rs_encoder-eco,setup_slack_ns,0.017293
rs_encoder-eco,synth_cells,65584
rs_encoder-eco,timed_endpoints,67351
rs_encoder-eco,wire_length_um,1.1152e+06
