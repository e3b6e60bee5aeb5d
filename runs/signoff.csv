name,figure,value
guadiana_ixe,bench_completion_latency_cycles,9
guadiana_ixe,bench_completion_latency_datain_status_cycles,10
guadiana_ixe,bench_completion_latency_sense_cycles,10
guadiana_ixe,bench_pdu_interval_cycles,2
guadiana_ixe,bench_rx_bits_per_cycle,256
guadiana_ixe,cell_area_um2,12911.4
guadiana_ixe,core_area_um2,37930.3
guadiana_ixe,die_area_um2,54448.9
guadiana_ixe,excepted_endpoints,36
guadiana_ixe,exceptions,6
guadiana_ixe,hold_slack_ns,0.003138
guadiana_ixe,max_delays_ns,0.588
guadiana_ixe,period_ns,1.176
guadiana_ixe,power_mw,116.062
guadiana_ixe,setup_slack_ns,0.049624
guadiana_ixe,synth_cells,65321
guadiana_ixe,timed_endpoints,80588
guadiana_ixe,wire_length_um,860191
guadiana_ixe_eco,bench_completion_latency_cycles,9
guadiana_ixe_eco,bench_completion_latency_datain_status_cycles,10
guadiana_ixe_eco,bench_completion_latency_sense_cycles,10
guadiana_ixe_eco,bench_pdu_interval_cycles,2
guadiana_ixe_eco,bench_rx_bits_per_cycle,256
guadiana_ixe_eco,cell_area_um2,12911.4
guadiana_ixe_eco,core_area_um2,37930.3
guadiana_ixe_eco,die_area_um2,54448.9
guadiana_ixe_eco,excepted_endpoints,36
guadiana_ixe_eco,exceptions,6
guadiana_ixe_eco,hold_slack_ns,0.005871
guadiana_ixe_eco,max_delays_ns,0.588
guadiana_ixe_eco,period_ns,1.176
guadiana_ixe_eco,power_mw,116.066
guadiana_ixe_eco,setup_slack_ns,0.049593
guadiana_ixe_eco,synth_cells,76930
guadiana_ixe_eco,timed_endpoints,80588
guadiana_ixe_eco,wire_length_um,861145
