name,figure,value
dsk_adc,bench_partition_samples_per_cycle,2
dsk_adc,bench_samples_per_cycle,8
dsk_adc,cell_area_um2,311297
dsk_adc,core_area_um2,758964
dsk_adc,die_area_um2,773932
dsk_adc,excepted_endpoints,440
dsk_adc,exceptions,13
dsk_adc,hold_slack_ns,0.058351
dsk_adc,max_delays_ns,7.52
dsk_adc,period_ns,7.52
dsk_adc,power_mw,26.3536
dsk_adc,setup_slack_ns,0.826655
dsk_adc,synth_cells,14914
dsk_adc,timed_endpoints,21644
dsk_adc,wire_length_um,661396
