name,figure,value
teaberry,bench_multipass_pass_cycles,65
teaberry,bench_pass_cycles,257
teaberry,bench_short_pass_cycles,16
teaberry,bench_small_tile_cycles,31
teaberry,cell_area_um2,15017.5
teaberry,core_area_um2,38806.6
teaberry,die_area_um2,40564.6
teaberry,die_aspect,1.50526
teaberry,excepted_endpoints,164
teaberry,exceptions,8
teaberry,hold_slack_ns,0.005578
teaberry,max_delays_ns,0.943
teaberry,period_ns,0.943
teaberry,power_mw,170.084
teaberry,setup_slack_ns,0.023414
teaberry,synth_cells,102478
teaberry,timed_endpoints,78538
teaberry,wire_length_um,533854
teaberry_eco,bench_multipass_pass_cycles,65
teaberry_eco,bench_pass_cycles,257
teaberry_eco,bench_short_pass_cycles,16
teaberry_eco,bench_small_tile_cycles,31
teaberry_eco,cell_area_um2,15374.5
teaberry_eco,core_area_um2,38806.6
teaberry_eco,die_area_um2,40564.6
teaberry_eco,die_aspect,1.50526
teaberry_eco,excepted_endpoints,164
teaberry_eco,exceptions,8
teaberry_eco,hold_slack_ns,0.004837
teaberry_eco,max_delays_ns,0.943
teaberry_eco,period_ns,0.943
teaberry_eco,power_mw,169.265
teaberry_eco,setup_slack_ns,0.023911
teaberry_eco,synth_cells,100036
teaberry_eco,timed_endpoints,77594
teaberry_eco,wire_length_um,525187
