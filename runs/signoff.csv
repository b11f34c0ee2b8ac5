name,figure,value
mre,bench_ctu_cycles,1996
mre,bench_cycles,16807
mre,bench_decision_latency,11
mre,cell_area_um2,16827.2
mre,core_area_um2,43197.4
mre,die_area_um2,45024.2
mre,excepted_endpoints,1932
mre,exceptions,12
mre,hold_slack_ns,-0.004225
mre,max_delays_ns,0.889
mre,period_ns,0.889
mre,power_mw,75.8185
mre,setup_slack_ns,-0.018642
mre,synth_cells,107469
mre,timed_endpoints,119214
mre,wire_length_um,712719
