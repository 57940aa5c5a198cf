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
