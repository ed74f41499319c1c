name,figure,value
pilotfish_ldpc,bench_cycles_per_codeword,1563
pilotfish_ldpc,bench_workload_end_ns,19138
pilotfish_ldpc,bench_workload_start_ns,25
pilotfish_ldpc,cell_area_um2,21933.6
pilotfish_ldpc,core_area_um2,107309
pilotfish_ldpc,die_area_um2,107309
pilotfish_ldpc,excepted_endpoints,8
pilotfish_ldpc,exceptions,6
pilotfish_ldpc,hold_slack_ns,0.005587
pilotfish_ldpc,max_delays_ns,0.678
pilotfish_ldpc,period_ns,0.678
pilotfish_ldpc,power_mw,193.007
pilotfish_ldpc,setup_slack_ns,0.029941
pilotfish_ldpc,synth_cells,101211
pilotfish_ldpc,timed_endpoints,142670
pilotfish_ldpc,wire_length_um,1.74801e+06
