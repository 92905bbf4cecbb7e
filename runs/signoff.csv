name,figure,value
sse,bench_compare_beats_per_kcycle,969
sse,bench_cycles,22575
sse,cell_area_um2,9922.61
sse,cell_power_mw,15.6688
sse,core_area_um2,29859.8
sse,die_area_um2,31744.7
sse,excepted_endpoints,26718
sse,exceptions,14
sse,hold_slack_ns,0.005054
sse,max_delays_ns,0.909
sse,period_ns,0.909
sse,power_mw,56.1096
sse,setup_slack_ns,0.012896
sse,synth_cells,55281
sse,timed_endpoints,61020
sse,wire_length_um,601155
