name,figure,value
sdadc_dbe,bench_cycles_per_sample,16
sdadc_dbe,bench_latency_cycles,284
sdadc_dbe,cell_area_um2,293688
sdadc_dbe,core_area_um2,3.94506e+06
sdadc_dbe,die_area_um2,4.03201e+06
sdadc_dbe,excepted_endpoints,708
sdadc_dbe,exceptions,18
sdadc_dbe,hold_slack_ns,0.04919
sdadc_dbe,max_delays_ns,12
sdadc_dbe,period_ns,12.698
sdadc_dbe,power_mw,102.934
sdadc_dbe,setup_slack_ns,0.3786
sdadc_dbe,synth_cells,40431
sdadc_dbe,timed_endpoints,12721
sdadc_dbe,wire_length_um,1.66828e+06
sdadc_dbe-1v1,bench_cycles_per_sample,16
sdadc_dbe-1v1,bench_latency_cycles,284
sdadc_dbe-1v1,cell_area_um2,295714
sdadc_dbe-1v1,core_area_um2,3.94506e+06
sdadc_dbe-1v1,die_area_um2,4.03201e+06
sdadc_dbe-1v1,excepted_endpoints,726
sdadc_dbe-1v1,exceptions,18
sdadc_dbe-1v1,hold_slack_ns,0.048484
sdadc_dbe-1v1,max_delays_ns,12
sdadc_dbe-1v1,period_ns,12.698
sdadc_dbe-1v1,power_mw,103.037
sdadc_dbe-1v1,setup_slack_ns,0.100021
sdadc_dbe-1v1,synth_cells,40546
sdadc_dbe-1v1,timed_endpoints,12729
sdadc_dbe-1v1,wire_length_um,1.70849e+06
sdadc_dbe_compact,bench_cycles_per_sample,16
sdadc_dbe_compact,bench_latency_cycles,284
sdadc_dbe_compact,cell_area_um2,287525
sdadc_dbe_compact,core_area_um2,2.52667e+06
sdadc_dbe_compact,die_area_um2,2.59638e+06
sdadc_dbe_compact,excepted_endpoints,758
sdadc_dbe_compact,exceptions,18
sdadc_dbe_compact,hold_slack_ns,0.058853
sdadc_dbe_compact,max_delays_ns,12
sdadc_dbe_compact,period_ns,12.698
sdadc_dbe_compact,power_mw,99.4114
sdadc_dbe_compact,setup_slack_ns,0.871242
sdadc_dbe_compact,synth_cells,40546
sdadc_dbe_compact,timed_endpoints,12745
sdadc_dbe_compact,wire_length_um,1.38562e+06
sdadc_dbe_compact-2v1,bench_cycles_per_sample,16
sdadc_dbe_compact-2v1,bench_latency_cycles,284
sdadc_dbe_compact-2v1,cell_area_um2,292300
sdadc_dbe_compact-2v1,core_area_um2,2.52667e+06
sdadc_dbe_compact-2v1,die_area_um2,2.59638e+06
sdadc_dbe_compact-2v1,excepted_endpoints,688
sdadc_dbe_compact-2v1,exceptions,18
sdadc_dbe_compact-2v1,hold_slack_ns,0.063625
sdadc_dbe_compact-2v1,max_delays_ns,12
sdadc_dbe_compact-2v1,period_ns,12.698
sdadc_dbe_compact-2v1,power_mw,99.6926
sdadc_dbe_compact-2v1,setup_slack_ns,0.764876
sdadc_dbe_compact-2v1,synth_cells,40546
sdadc_dbe_compact-2v1,timed_endpoints,12798
sdadc_dbe_compact-2v1,wire_length_um,1.40125e+06
sdadc_dbe_compact-2v2,bench_cycles_per_sample,16
sdadc_dbe_compact-2v2,bench_latency_cycles,284
sdadc_dbe_compact-2v2,cell_area_um2,304780
sdadc_dbe_compact-2v2,core_area_um2,2.52667e+06
sdadc_dbe_compact-2v2,die_area_um2,2.59638e+06
sdadc_dbe_compact-2v2,excepted_endpoints,576
sdadc_dbe_compact-2v2,exceptions,18
sdadc_dbe_compact-2v2,hold_slack_ns,0.066339
sdadc_dbe_compact-2v2,max_delays_ns,12
sdadc_dbe_compact-2v2,period_ns,12.698
sdadc_dbe_compact-2v2,power_mw,101.074
sdadc_dbe_compact-2v2,setup_slack_ns,1.09818
sdadc_dbe_compact-2v2,synth_cells,41180
sdadc_dbe_compact-2v2,timed_endpoints,13622
sdadc_dbe_compact-2v2,wire_length_um,1.44912e+06
sdadc_dbe_fast,bench_cycles_per_sample,16
sdadc_dbe_fast,bench_latency_cycles,285
sdadc_dbe_fast,cell_area_um2,321983
sdadc_dbe_fast,core_area_um2,2.52667e+06
sdadc_dbe_fast,die_area_um2,2.59638e+06
sdadc_dbe_fast,excepted_endpoints,630
sdadc_dbe_fast,exceptions,18
sdadc_dbe_fast,hold_slack_ns,0.044938
sdadc_dbe_fast,max_delays_ns,11
sdadc_dbe_fast,period_ns,11.111
sdadc_dbe_fast,power_mw,118.832
sdadc_dbe_fast,setup_slack_ns,0.153761
sdadc_dbe_fast,synth_cells,42876
sdadc_dbe_fast,timed_endpoints,14551
sdadc_dbe_fast,wire_length_um,1.472e+06
