name,figure,value
rs_encoder,bench_cycles_per_beat,1.1949
rs_encoder,cell_area_um2,11771.2
rs_encoder,core_area_um2,28653.3
rs_encoder,die_area_um2,42807.9
rs_encoder,excepted_endpoints,672
rs_encoder,exceptions,15
rs_encoder,hold_slack_ns,0.012852
rs_encoder,max_delays_ns,0.9375
rs_encoder,period_ns,0.9375
rs_encoder,power_mw,83.2483
rs_encoder,setup_slack_ns,0.08986
rs_encoder,synth_cells,66668
rs_encoder,timed_endpoints,68561
rs_encoder,wire_length_um,1.04701e+06
rs_encoder_1200,bench_cycles_per_beat,1.1949
rs_encoder_1200,cell_area_um2,11771.2
rs_encoder_1200,core_area_um2,28653.3
rs_encoder_1200,die_area_um2,42807.9
rs_encoder_1200,excepted_endpoints,672
rs_encoder_1200,exceptions,15
rs_encoder_1200,hold_slack_ns,0.012852
rs_encoder_1200,max_delays_ns,0.8333
rs_encoder_1200,period_ns,0.8333
rs_encoder_1200,power_mw,92.3701
rs_encoder_1200,setup_slack_ns,0.0338
rs_encoder_1200,synth_cells,66668
rs_encoder_1200,timed_endpoints,68561
rs_encoder_1200,wire_length_um,1.04701e+06
rs_encoder_1200_eco,bench_cycles_per_beat,1.1949
rs_encoder_1200_eco,cell_area_um2,11784.5
rs_encoder_1200_eco,core_area_um2,28653.3
rs_encoder_1200_eco,die_area_um2,42807.9
rs_encoder_1200_eco,excepted_endpoints,1336
rs_encoder_1200_eco,exceptions,17
rs_encoder_1200_eco,hold_slack_ns,0.013425
rs_encoder_1200_eco,max_delays_ns,0.8333
rs_encoder_1200_eco,period_ns,0.8333
rs_encoder_1200_eco,power_mw,92.2888
rs_encoder_1200_eco,setup_slack_ns,0.00761
rs_encoder_1200_eco,synth_cells,66691
rs_encoder_1200_eco,timed_endpoints,68802
rs_encoder_1200_eco,wire_length_um,1.04213e+06
rs_encoder_eco,bench_cycles_per_beat,1.1949
rs_encoder_eco,cell_area_um2,11784.5
rs_encoder_eco,core_area_um2,28653.3
rs_encoder_eco,die_area_um2,42807.9
rs_encoder_eco,excepted_endpoints,1336
rs_encoder_eco,exceptions,17
rs_encoder_eco,hold_slack_ns,0.013425
rs_encoder_eco,max_delays_ns,0.9375
rs_encoder_eco,period_ns,0.9375
rs_encoder_eco,power_mw,83.1628
rs_encoder_eco,setup_slack_ns,0.102901
rs_encoder_eco,synth_cells,66691
rs_encoder_eco,timed_endpoints,68802
rs_encoder_eco,wire_length_um,1.04213e+06
