name,figure,value
guadiana_ixe,bench_completion_latency_cycles,9
guadiana_ixe,bench_completion_latency_datain_status_cycles,10
guadiana_ixe,bench_completion_latency_sense_cycles,10
guadiana_ixe,bench_pdu_interval_cycles,2
guadiana_ixe,bench_rx_bits_per_cycle,256
guadiana_ixe,cell_area_um2,13642.4
guadiana_ixe,core_area_um2,37930.3
guadiana_ixe,die_area_um2,54448.9
guadiana_ixe,excepted_endpoints,36
guadiana_ixe,exceptions,6
guadiana_ixe,hold_slack_ns,0.008278
guadiana_ixe,max_delays_ns,0.588
guadiana_ixe,period_ns,1.176
guadiana_ixe,power_mw,121.516
guadiana_ixe,setup_slack_ns,0.062984
guadiana_ixe,synth_cells,72820
guadiana_ixe,timed_endpoints,80194
guadiana_ixe,wire_length_um,845177
