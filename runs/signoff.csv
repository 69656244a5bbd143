name,figure,value
beam_partition,bench_cycles,1491
beam_partition,cell_area_um2,667249
beam_partition,core_area_um2,1.93435e+06
beam_partition,die_area_um2,1.95525e+06
beam_partition,excepted_endpoints,0
beam_partition,exceptions,3
beam_partition,hold_slack_ns,0.087941
beam_partition,period_ns,7.2338
beam_partition,power_mw,31.4465
beam_partition,setup_slack_ns,0.507634
beam_partition,synth_cells,20398
beam_partition,timed_endpoints,64683
beam_partition,wire_length_um,2.02237e+06
