name,figure,value
apus_edm,bench_cycles,40792
apus_edm,bench_latency_cycles,22
apus_edm,bench_lookups_per_cycle,4
apus_edm,bench_virus_cycles,7000
apus_edm,bench_virus_displacing_inserts,37
apus_edm,bench_virus_end_ns,28311.8
apus_edm,bench_virus_flow_ram0_accesses_per_cycle,0.916
apus_edm,bench_virus_flow_ram1_accesses_per_cycle,0.916
apus_edm,bench_virus_kicks,117
apus_edm,bench_virus_lookups_per_cycle,0.916
apus_edm,bench_virus_start_ns,22333.8
apus_edm,cell_area_um2,4569.72
apus_edm,core_area_um2,83299.6
apus_edm,die_area_um2,83431.4
apus_edm,excepted_endpoints,396
apus_edm,exceptions,9
apus_edm,hold_slack_ns,0.013328
apus_edm,max_delays_ns,10.8547
apus_edm,period_ns,0.8547
apus_edm,power_mw,250.812
apus_edm,setup_slack_ns,0
apus_edm,synth_cells,19656
apus_edm,timed_endpoints,45749
apus_edm,wire_length_um,423715
apus_probe,bench_cycles,40792
apus_probe,bench_latency_cycles,22
apus_probe,bench_lookups_per_cycle,4
apus_probe,bench_virus_cycles,7000
apus_probe,bench_virus_displacing_inserts,37
apus_probe,bench_virus_end_ns,28311.8
apus_probe,bench_virus_flow_ram0_accesses_per_cycle,0.916
apus_probe,bench_virus_flow_ram1_accesses_per_cycle,0.916
apus_probe,bench_virus_kicks,117
apus_probe,bench_virus_lookups_per_cycle,0.916
apus_probe,bench_virus_start_ns,22333.8
apus_probe,cell_area_um2,4160.29
apus_probe,core_area_um2,17036.6
apus_probe,die_area_um2,17413.9
apus_probe,excepted_endpoints,0
apus_probe,exceptions,3
apus_probe,hold_slack_ns,0.012285
apus_probe,period_ns,0.8547
apus_probe,power_mw,54.0208
apus_probe,setup_slack_ns,0.025931
apus_probe,synth_cells,21212
apus_probe,timed_endpoints,31946
apus_probe,wire_length_um,211945
