name,figure,value
mre,bench_ctu_cycles,1999
mre,bench_cycles,16830
mre,bench_decision_latency,11
mre,cell_area_um2,17090.3
mre,core_area_um2,43197.4
mre,die_area_um2,45024.2
mre,excepted_endpoints,1932
mre,exceptions,12
mre,hold_slack_ns,0.003193
mre,max_delays_ns,0.889
mre,period_ns,0.889
mre,power_mw,69.5631
mre,setup_slack_ns,0.004151
mre,synth_cells,108744
mre,timed_endpoints,115728
mre,wire_length_um,720404
mre-leakage,bench_ctu_cycles,1999
mre-leakage,bench_cycles,16830
mre-leakage,bench_decision_latency,11
mre-leakage,cell_area_um2,17090.3
mre-leakage,core_area_um2,43197.4
mre-leakage,die_area_um2,45024.2
mre-leakage,excepted_endpoints,1932
mre-leakage,exceptions,12
mre-leakage,hold_slack_ns,0.003776
mre-leakage,leakage_recovered_mw,1.22681
mre-leakage,max_delays_ns,0.889
mre-leakage,period_ns,0.889
mre-leakage,power_mw,69.216
mre-leakage,setup_slack_ns,0.004147
mre-leakage,synth_cells,108744
mre-leakage,timed_endpoints,115728
mre-leakage,wire_length_um,720404
