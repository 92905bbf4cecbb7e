name,figure,value
sse,bench_compare_beats_per_kcycle,969
sse,bench_cycles,22575
sse,cell_area_um2,9666.02
sse,core_area_um2,29859.8
sse,die_area_um2,31744.7
sse,excepted_endpoints,3750
sse,exceptions,12
sse,hold_slack_ns,-0.002566
sse,max_delays_ns,0.909
sse,period_ns,0.909
sse,power_mw,179.875
sse,setup_slack_ns,-0.01608
sse,synth_cells,60151
sse,timed_endpoints,49441
sse,wire_length_um,617891
