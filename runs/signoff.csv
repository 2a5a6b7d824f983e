name,figure,value
blerx_chip,bench_latency_cycles,280
blerx_chip,bench_latency_spread,36
blerx_chip,bench_workload_cycles,41466
blerx_chip,bench_workload_packets,40
blerx_chip,cell_area_um2,1.82191e+06
blerx_chip,core_area_um2,4.0116e+06
blerx_chip,die_area_um2,7.479e+06
blerx_chip,excepted_endpoints,6888
blerx_chip,exceptions,29
blerx_chip,hold_slack_ns,0.091524
blerx_chip,max_delays_ns,6.944
blerx_chip,multicycles,3
blerx_chip,period_ns,6.944
blerx_chip,power_mw,208.615
blerx_chip,setup_slack_ns,0.148699
blerx_chip,synth_cells,71830
blerx_chip,timed_endpoints,170476
blerx_chip,wire_length_um,5.68885e+06
blerx_chip_aa_errors,bench_latency_cycles,116
blerx_chip_aa_errors,bench_latency_spread,0
blerx_chip_aa_errors,bench_workload_cycles,41886
blerx_chip_aa_errors,bench_workload_packets,40
blerx_chip_aa_errors,cell_area_um2,1.75575e+06
blerx_chip_aa_errors,core_area_um2,4.0116e+06
blerx_chip_aa_errors,die_area_um2,7.479e+06
blerx_chip_aa_errors,excepted_endpoints,6924
blerx_chip_aa_errors,exceptions,31
blerx_chip_aa_errors,hold_slack_ns,0.054878
blerx_chip_aa_errors,max_delays_ns,6.944
blerx_chip_aa_errors,multicycles,3
blerx_chip_aa_errors,period_ns,6.944
blerx_chip_aa_errors,power_mw,207.054
blerx_chip_aa_errors,setup_slack_ns,0.047853
blerx_chip_aa_errors,synth_cells,68061
blerx_chip_aa_errors,timed_endpoints,136240
blerx_chip_aa_errors,wire_length_um,5.59675e+06
