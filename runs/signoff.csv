name,figure,value
sse,bench_compare_beats_per_kcycle,969
sse,bench_cycles,22575
sse,cell_area_um2,9786.1
sse,core_area_um2,29859.8
sse,die_area_um2,31744.7
sse,excepted_endpoints,4398
sse,exceptions,13
sse,hold_slack_ns,0.003738
sse,max_delays_ns,0.909
sse,period_ns,0.909
sse,power_mw,180.099
sse,setup_slack_ns,0.009839
sse,synth_cells,59819
sse,timed_endpoints,49425
sse,wire_length_um,605500
