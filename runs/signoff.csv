name,figure,value
angara_dsk,bench_partition_samples_per_cycle,2
angara_dsk,bench_samples_per_cycle,8
angara_dsk,cell_area_um2,155042
angara_dsk,core_area_um2,4.3331e+06
angara_dsk,die_area_um2,4.37281e+06
angara_dsk,excepted_endpoints,500
angara_dsk,exceptions,18
angara_dsk,hold_slack_ns,0.113241
angara_dsk,max_delays_ns,47.52
angara_dsk,period_ns,7.52
angara_dsk,power_mw,162.481
angara_dsk,setup_slack_ns,1.58773
angara_dsk,synth_cells,5243
angara_dsk,timed_endpoints,12765
angara_dsk,wire_length_um,957318
angara_dsk_160,bench_partition_samples_per_cycle,2
angara_dsk_160,bench_samples_per_cycle,8
angara_dsk_160,cell_area_um2,155042
angara_dsk_160,core_area_um2,4.3331e+06
angara_dsk_160,die_area_um2,4.37281e+06
angara_dsk_160,excepted_endpoints,500
angara_dsk_160,exceptions,18
angara_dsk_160,hold_slack_ns,0.113241
angara_dsk_160,max_delays_ns,46.25
angara_dsk_160,period_ns,6.25
angara_dsk_160,power_mw,196.003
angara_dsk_160,setup_slack_ns,0.355834
angara_dsk_160,synth_cells,5243
angara_dsk_160,timed_endpoints,12765
angara_dsk_160,wire_length_um,957318
angara_dsk_eco1,bench_partition_samples_per_cycle,2
angara_dsk_eco1,bench_samples_per_cycle,8
angara_dsk_eco1,cell_area_um2,144479
angara_dsk_eco1,core_area_um2,4.3331e+06
angara_dsk_eco1,die_area_um2,4.37281e+06
angara_dsk_eco1,excepted_endpoints,512
angara_dsk_eco1,exceptions,18
angara_dsk_eco1,hold_slack_ns,0.122899
angara_dsk_eco1,max_delays_ns,47.52
angara_dsk_eco1,period_ns,7.52
angara_dsk_eco1,power_mw,119.26
angara_dsk_eco1,setup_slack_ns,0.405906
angara_dsk_eco1,synth_cells,5198
angara_dsk_eco1,timed_endpoints,12430
angara_dsk_eco1,wire_length_um,1.01281e+06
angara_dsk_eco2,bench_partition_samples_per_cycle,2
angara_dsk_eco2,bench_samples_per_cycle,8
angara_dsk_eco2,cell_area_um2,150289
angara_dsk_eco2,core_area_um2,4.3331e+06
angara_dsk_eco2,die_area_um2,4.37281e+06
angara_dsk_eco2,excepted_endpoints,512
angara_dsk_eco2,exceptions,18
angara_dsk_eco2,hold_slack_ns,0.126106
angara_dsk_eco2,max_delays_ns,47.52
angara_dsk_eco2,period_ns,7.52
angara_dsk_eco2,power_mw,119.142
angara_dsk_eco2,setup_slack_ns,0.856333
angara_dsk_eco2,synth_cells,5068
angara_dsk_eco2,timed_endpoints,12446
angara_dsk_eco2,wire_length_um,937042
dsk_adc,bench_partition_samples_per_cycle,2
dsk_adc,bench_samples_per_cycle,8
dsk_adc,cell_area_um2,322849
dsk_adc,core_area_um2,758964
dsk_adc,die_area_um2,773932
dsk_adc,excepted_endpoints,444
dsk_adc,exceptions,13
dsk_adc,hold_slack_ns,0.04342
dsk_adc,max_delays_ns,7.52
dsk_adc,period_ns,7.52
dsk_adc,power_mw,35.2494
dsk_adc,setup_slack_ns,0.82283
dsk_adc,synth_cells,15885
dsk_adc,timed_endpoints,21292
dsk_adc,wire_length_um,694541
dsk_adc_160,bench_partition_samples_per_cycle,2
dsk_adc_160,bench_samples_per_cycle,8
dsk_adc_160,cell_area_um2,322849
dsk_adc_160,core_area_um2,758964
dsk_adc_160,die_area_um2,773932
dsk_adc_160,excepted_endpoints,444
dsk_adc_160,exceptions,13
dsk_adc_160,hold_slack_ns,0.04342
dsk_adc_160,max_delays_ns,6.25
dsk_adc_160,period_ns,6.25
dsk_adc_160,power_mw,42.5668
dsk_adc_160,setup_slack_ns,0.370187
dsk_adc_160,synth_cells,15885
dsk_adc_160,timed_endpoints,21292
dsk_adc_160,wire_length_um,694541
dsk_adc_eco2,bench_partition_samples_per_cycle,2
dsk_adc_eco2,bench_samples_per_cycle,8
dsk_adc_eco2,cell_area_um2,316722
dsk_adc_eco2,core_area_um2,758964
dsk_adc_eco2,die_area_um2,773932
dsk_adc_eco2,excepted_endpoints,444
dsk_adc_eco2,exceptions,13
dsk_adc_eco2,hold_slack_ns,0.039582
dsk_adc_eco2,max_delays_ns,7.52
dsk_adc_eco2,period_ns,7.52
dsk_adc_eco2,power_mw,26.3034
dsk_adc_eco2,setup_slack_ns,0.771081
dsk_adc_eco2,synth_cells,14898
dsk_adc_eco2,timed_endpoints,21650
dsk_adc_eco2,wire_length_um,669115
