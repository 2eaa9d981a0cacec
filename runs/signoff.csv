name,figure,value
apus_edm,bench_cycles,38792
apus_edm,bench_fallback_cycles,4
apus_edm,bench_latency_cycles,22
apus_edm,bench_lookups_per_cycle,4
apus_edm,bench_virus_cooc_delays,0
apus_edm,bench_virus_cycles,7000
apus_edm,bench_virus_displacing_inserts,66
apus_edm,bench_virus_end_ns,31775.6
apus_edm,bench_virus_engine_holds,0
apus_edm,bench_virus_flow_ram0_accesses_per_cycle,1
apus_edm,bench_virus_flow_ram0_idle_cycles,0
apus_edm,bench_virus_flow_ram1_accesses_per_cycle,1
apus_edm,bench_virus_flow_ram1_idle_cycles,0
apus_edm,bench_virus_kicks,116
apus_edm,bench_virus_lookups_per_cycle,0.996
apus_edm,bench_virus_pass_groups,109
apus_edm,bench_virus_probe_idle_cycles,0
apus_edm,bench_virus_repeated_identifier_cycles,0
apus_edm,bench_virus_start_ns,25797.6
apus_edm,cell_area_um2,4711.88
apus_edm,core_area_um2,85682.1
apus_edm,die_area_um2,85815.8
apus_edm,excepted_endpoints,396
apus_edm,exceptions,9
apus_edm,hold_slack_ns,0.009177
apus_edm,max_delays_ns,10.8547
apus_edm,period_ns,0.8547
apus_edm,power_mw,255.091
apus_edm,setup_slack_ns,0.042529
apus_edm,synth_cells,20331
apus_edm,timed_endpoints,47459
apus_edm,wire_length_um,426642
apus_edm_eco,bench_cycles,38792
apus_edm_eco,bench_fallback_cycles,4
apus_edm_eco,bench_latency_cycles,22
apus_edm_eco,bench_lookups_per_cycle,4
apus_edm_eco,bench_virus_cooc_delays,0
apus_edm_eco,bench_virus_cycles,7000
apus_edm_eco,bench_virus_displacing_inserts,66
apus_edm_eco,bench_virus_end_ns,31775.6
apus_edm_eco,bench_virus_engine_holds,0
apus_edm_eco,bench_virus_flow_ram0_accesses_per_cycle,1
apus_edm_eco,bench_virus_flow_ram0_idle_cycles,0
apus_edm_eco,bench_virus_flow_ram1_accesses_per_cycle,1
apus_edm_eco,bench_virus_flow_ram1_idle_cycles,0
apus_edm_eco,bench_virus_kicks,116
apus_edm_eco,bench_virus_lookups_per_cycle,0.996
apus_edm_eco,bench_virus_pass_groups,109
apus_edm_eco,bench_virus_probe_idle_cycles,0
apus_edm_eco,bench_virus_repeated_identifier_cycles,0
apus_edm_eco,bench_virus_start_ns,25797.6
apus_edm_eco,cell_area_um2,4712.34
apus_edm_eco,core_area_um2,85682.1
apus_edm_eco,die_area_um2,85815.8
apus_edm_eco,excepted_endpoints,396
apus_edm_eco,exceptions,9
apus_edm_eco,hold_slack_ns,0.009331
apus_edm_eco,max_delays_ns,10.8547
apus_edm_eco,period_ns,0.8547
apus_edm_eco,power_mw,256.062
apus_edm_eco,setup_slack_ns,0.013974
apus_edm_eco,synth_cells,20147
apus_edm_eco,timed_endpoints,47531
apus_edm_eco,wire_length_um,425170
apus_probe,bench_cycles,38792
apus_probe,bench_fallback_cycles,4
apus_probe,bench_latency_cycles,22
apus_probe,bench_lookups_per_cycle,4
apus_probe,bench_virus_cooc_delays,0
apus_probe,bench_virus_cycles,7000
apus_probe,bench_virus_displacing_inserts,66
apus_probe,bench_virus_end_ns,31775.6
apus_probe,bench_virus_engine_holds,0
apus_probe,bench_virus_flow_ram0_accesses_per_cycle,1
apus_probe,bench_virus_flow_ram0_idle_cycles,0
apus_probe,bench_virus_flow_ram1_accesses_per_cycle,1
apus_probe,bench_virus_flow_ram1_idle_cycles,0
apus_probe,bench_virus_kicks,116
apus_probe,bench_virus_lookups_per_cycle,0.996
apus_probe,bench_virus_pass_groups,109
apus_probe,bench_virus_probe_idle_cycles,0
apus_probe,bench_virus_repeated_identifier_cycles,0
apus_probe,bench_virus_start_ns,25797.6
apus_probe,cell_area_um2,4471.55
apus_probe,core_area_um2,17605.2
apus_probe,die_area_um2,17988.7
apus_probe,excepted_endpoints,0
apus_probe,exceptions,3
apus_probe,hold_slack_ns,0.01268
apus_probe,period_ns,0.8547
apus_probe,power_mw,54.7698
apus_probe,setup_slack_ns,0.020053
apus_probe,synth_cells,23052
apus_probe,timed_endpoints,34907
apus_probe,wire_length_um,240003
