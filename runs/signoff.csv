name,figure,value
angara_dsk,bench_partition_samples_per_cycle,2
angara_dsk,bench_samples_per_cycle,8
angara_dsk,cell_area_um2,151885
angara_dsk,core_area_um2,4.3331e+06
angara_dsk,die_area_um2,4.37281e+06
angara_dsk,excepted_endpoints,512
angara_dsk,exceptions,18
angara_dsk,hold_slack_ns,0.120727
angara_dsk,max_delays_ns,47.52
angara_dsk,period_ns,7.52
angara_dsk,power_mw,118.928
angara_dsk,setup_slack_ns,0.817434
angara_dsk,synth_cells,5083
angara_dsk,timed_endpoints,12446
angara_dsk,wire_length_um,925608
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
dsk_adc,cell_area_um2,315582
dsk_adc,core_area_um2,758964
dsk_adc,die_area_um2,773932
dsk_adc,excepted_endpoints,444
dsk_adc,exceptions,13
dsk_adc,hold_slack_ns,0.045612
dsk_adc,max_delays_ns,7.52
dsk_adc,period_ns,7.52
dsk_adc,power_mw,26.2424
dsk_adc,setup_slack_ns,0.948174
dsk_adc,synth_cells,14914
dsk_adc,timed_endpoints,21654
dsk_adc,wire_length_um,652129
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
