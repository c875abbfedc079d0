name,figure,value
wcp,bench_engine_samples_per_cycle,1
wcp,bench_record_cycles,7411
wcp,cell_area_um2,19439.8
wcp,core_area_um2,51760.2
wcp,die_area_um2,53785
wcp,excepted_endpoints,21875
wcp,exceptions,21
wcp,hold_slack_ns,0.007036
wcp,max_delays_ns,14.2667
wcp,period_ns,0.8889
wcp,power_mw,75.6158
wcp,setup_slack_ns,0.023343
wcp,synth_cells,118976
wcp,timed_endpoints,67373
wcp,wire_length_um,655003
