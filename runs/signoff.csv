name,figure,value
wcp,bench_engine_samples_per_cycle,1
wcp,bench_record_cycles,7411
wcp,cell_area_um2,19517
wcp,core_area_um2,51760.2
wcp,die_area_um2,53785
wcp,excepted_endpoints,21919
wcp,exceptions,20
wcp,hold_slack_ns,0.005316
wcp,max_delays_ns,14.2667
wcp,period_ns,0.8889
wcp,power_mw,75.5601
wcp,setup_slack_ns,0.018683
wcp,synth_cells,119087
wcp,timed_endpoints,89694
wcp,wire_length_um,653051
