name,figure,value
fec_slice,bench_burst_cycles_per_beat,7.667
fec_slice,bench_envelope_repair_cycles_per_beat,4
fec_slice,bench_repair_cycles_per_beat,2.205
fec_slice,bench_source_cycles_per_beat,1
fec_slice,cell_area_um2,258013
fec_slice,core_area_um2,1.6312e+06
fec_slice,die_area_um2,1.6632e+06
fec_slice,excepted_endpoints,0
fec_slice,exceptions,2
fec_slice,hold_slack_ns,0.092248
fec_slice,period_ns,8.533
fec_slice,power_mw,11.4062
fec_slice,setup_slack_ns,0.334512
fec_slice,synth_cells,10073
fec_slice,timed_endpoints,9436
fec_slice,wire_length_um,1.34736e+06
sanaga_fec,bench_burst_cycles_per_beat,7.667
sanaga_fec,bench_envelope_repair_cycles_per_beat,4
sanaga_fec,bench_repair_cycles_per_beat,2.205
sanaga_fec,bench_source_cycles_per_beat,1
sanaga_fec,cell_area_um2,630838
sanaga_fec,core_area_um2,9.78306e+06
sanaga_fec,die_area_um2,9.8304e+06
sanaga_fec,excepted_endpoints,1592
sanaga_fec,exceptions,9
sanaga_fec,hold_slack_ns,0.084852
sanaga_fec,max_delays_ns,8.5
sanaga_fec,period_ns,8.533
sanaga_fec,power_mw,68.2704
sanaga_fec,setup_slack_ns,0.681783
sanaga_fec,synth_cells,24118
sanaga_fec,timed_endpoints,27351
sanaga_fec,wire_length_um,2.83115e+06
sanaga_fec.eco,bench_burst_cycles_per_beat,7.667
sanaga_fec.eco,bench_envelope_repair_cycles_per_beat,4
sanaga_fec.eco,bench_repair_cycles_per_beat,2.205
sanaga_fec.eco,bench_source_cycles_per_beat,1
sanaga_fec.eco,cell_area_um2,631711
sanaga_fec.eco,core_area_um2,9.78306e+06
sanaga_fec.eco,die_area_um2,9.8304e+06
sanaga_fec.eco,excepted_endpoints,1590
sanaga_fec.eco,exceptions,9
sanaga_fec.eco,hold_slack_ns,0.093189
sanaga_fec.eco,max_delays_ns,8.5
sanaga_fec.eco,period_ns,8.533
sanaga_fec.eco,power_mw,68.4474
sanaga_fec.eco,setup_slack_ns,0.648246
sanaga_fec.eco,synth_cells,24087
sanaga_fec.eco,timed_endpoints,27377
sanaga_fec.eco,wire_length_um,2.55306e+06
