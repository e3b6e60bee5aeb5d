name,figure,value
guadiana_ixe,bench_completion_latency_cycles,9
guadiana_ixe,bench_completion_latency_datain_status_cycles,10
guadiana_ixe,bench_completion_latency_sense_cycles,10
guadiana_ixe,bench_pdu_interval_cycles,2
guadiana_ixe,bench_rx_bits_per_cycle,256
guadiana_ixe,cell_area_um2,13084.6
guadiana_ixe,core_area_um2,37930.3
guadiana_ixe,die_area_um2,54448.9
guadiana_ixe,excepted_endpoints,36
guadiana_ixe,exceptions,6
guadiana_ixe,hold_slack_ns,0.00555
guadiana_ixe,max_delays_ns,0.588
guadiana_ixe,period_ns,1.176
guadiana_ixe,power_mw,116.641
guadiana_ixe,setup_slack_ns,0.162337
guadiana_ixe,synth_cells,66971
guadiana_ixe,timed_endpoints,80766
guadiana_ixe,wire_length_um,878789
guadiana_ixe_950,bench_completion_latency_cycles,9
guadiana_ixe_950,bench_completion_latency_datain_status_cycles,10
guadiana_ixe_950,bench_completion_latency_sense_cycles,10
guadiana_ixe_950,bench_pdu_interval_cycles,2
guadiana_ixe_950,bench_rx_bits_per_cycle,256
guadiana_ixe_950,cell_area_um2,13084.6
guadiana_ixe_950,core_area_um2,37930.3
guadiana_ixe_950,die_area_um2,54448.9
guadiana_ixe_950,excepted_endpoints,36
guadiana_ixe_950,exceptions,6
guadiana_ixe_950,hold_slack_ns,0.00555
guadiana_ixe_950,max_delays_ns,0.526
guadiana_ixe_950,period_ns,1.052
guadiana_ixe_950,power_mw,130.159
guadiana_ixe_950,setup_slack_ns,0.038337
guadiana_ixe_950,synth_cells,66971
guadiana_ixe_950,timed_endpoints,80766
guadiana_ixe_950,wire_length_um,878789
guadiana_ixe_eco,bench_completion_latency_cycles,9
guadiana_ixe_eco,bench_completion_latency_datain_status_cycles,10
guadiana_ixe_eco,bench_completion_latency_sense_cycles,10
guadiana_ixe_eco,bench_pdu_interval_cycles,2
guadiana_ixe_eco,bench_rx_bits_per_cycle,256
guadiana_ixe_eco,cell_area_um2,13048.7
guadiana_ixe_eco,core_area_um2,37930.3
guadiana_ixe_eco,die_area_um2,54448.9
guadiana_ixe_eco,excepted_endpoints,36
guadiana_ixe_eco,exceptions,6
guadiana_ixe_eco,hold_slack_ns,0.006995
guadiana_ixe_eco,max_delays_ns,0.588
guadiana_ixe_eco,period_ns,1.176
guadiana_ixe_eco,power_mw,116.377
guadiana_ixe_eco,setup_slack_ns,0.173246
guadiana_ixe_eco,synth_cells,77267
guadiana_ixe_eco,timed_endpoints,80608
guadiana_ixe_eco,wire_length_um,869094
guadiana_ixe_eco_950,bench_completion_latency_cycles,9
guadiana_ixe_eco_950,bench_completion_latency_datain_status_cycles,10
guadiana_ixe_eco_950,bench_completion_latency_sense_cycles,10
guadiana_ixe_eco_950,bench_pdu_interval_cycles,2
guadiana_ixe_eco_950,bench_rx_bits_per_cycle,256
guadiana_ixe_eco_950,cell_area_um2,13048.7
guadiana_ixe_eco_950,core_area_um2,37930.3
guadiana_ixe_eco_950,die_area_um2,54448.9
guadiana_ixe_eco_950,excepted_endpoints,36
guadiana_ixe_eco_950,exceptions,6
guadiana_ixe_eco_950,hold_slack_ns,0.006995
guadiana_ixe_eco_950,max_delays_ns,0.526
guadiana_ixe_eco_950,period_ns,1.052
guadiana_ixe_eco_950,power_mw,129.867
guadiana_ixe_eco_950,setup_slack_ns,0.049246
guadiana_ixe_eco_950,synth_cells,77267
guadiana_ixe_eco_950,timed_endpoints,80608
guadiana_ixe_eco_950,wire_length_um,869094
