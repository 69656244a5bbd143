name,figure,value
beam_partition,bench_cycles,1491
beam_partition,cell_area_um2,656642
beam_partition,core_area_um2,1.93435e+06
beam_partition,die_area_um2,1.95525e+06
beam_partition,excepted_endpoints,0
beam_partition,exceptions,3
beam_partition,hold_slack_ns,0.08964
beam_partition,period_ns,7.2338
beam_partition,power_mw,31.7625
beam_partition,setup_slack_ns,0.520938
beam_partition,synth_cells,20461
beam_partition,timed_endpoints,64683
beam_partition,wire_length_um,2.11064e+06
rossano_bf,bench_sample_cycles,2880
rossano_bf,cell_area_um2,626532
rossano_bf,core_area_um2,9.95115e+06
rossano_bf,die_area_um2,9.99886e+06
rossano_bf,excepted_endpoints,13094
rossano_bf,exceptions,8
rossano_bf,hold_slack_ns,0.094405
rossano_bf,max_delays_ns,20
rossano_bf,period_ns,7.2338
rossano_bf,power_mw,164.448
rossano_bf,setup_slack_ns,0.386165
rossano_bf,synth_cells,25331
rossano_bf,timed_endpoints,45300
rossano_bf,wire_length_um,2.42269e+06
rossano_bf_eco,bench_sample_cycles,2880
rossano_bf_eco,cell_area_um2,629974
rossano_bf_eco,core_area_um2,9.95115e+06
rossano_bf_eco,die_area_um2,9.99886e+06
rossano_bf_eco,excepted_endpoints,13034
rossano_bf_eco,exceptions,8
rossano_bf_eco,hold_slack_ns,0.128175
rossano_bf_eco,max_delays_ns,20
rossano_bf_eco,period_ns,7.2338
rossano_bf_eco,power_mw,164.762
rossano_bf_eco,setup_slack_ns,0.569797
rossano_bf_eco,synth_cells,25222
rossano_bf_eco,timed_endpoints,45162
rossano_bf_eco,wire_length_um,2.42509e+06
