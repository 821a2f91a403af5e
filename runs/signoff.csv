name,figure,value
bhola_acq,bench_combine_cycles,14336
bhola_acq,cell_area_um2,9508.83
bhola_acq,core_area_um2,40104.5
bhola_acq,die_area_um2,41877.9
bhola_acq,excepted_endpoints,4198
bhola_acq,exceptions,23
bhola_acq,hold_slack_ns,0.001608
bhola_acq,max_delays_ns,10.941
bhola_acq,period_ns,0.941
bhola_acq,power_mw,63.3584
bhola_acq,setup_slack_ns,0.036686
bhola_acq,synth_cells,47925
bhola_acq,timed_endpoints,60293
bhola_acq,wire_length_um,409326
bhola_acq-1.1,bench_combine_cycles,14336
bhola_acq-1.1,cell_area_um2,9546.47
bhola_acq-1.1,core_area_um2,40104.5
bhola_acq-1.1,die_area_um2,41877.9
bhola_acq-1.1,excepted_endpoints,4414
bhola_acq-1.1,exceptions,23
bhola_acq-1.1,hold_slack_ns,0.00161
bhola_acq-1.1,max_delays_ns,10.941
bhola_acq-1.1,period_ns,0.941
bhola_acq-1.1,power_mw,63.3959
bhola_acq-1.1,setup_slack_ns,0.036668
bhola_acq-1.1,synth_cells,48516
bhola_acq-1.1,timed_endpoints,60549
bhola_acq-1.1,wire_length_um,414819
bhola_acq-1.2,bench_combine_cycles,14336
bhola_acq-1.2,cell_area_um2,9755.32
bhola_acq-1.2,core_area_um2,40104.5
bhola_acq-1.2,die_area_um2,41877.9
bhola_acq-1.2,excepted_endpoints,4434
bhola_acq-1.2,exceptions,23
bhola_acq-1.2,hold_slack_ns,0.001387
bhola_acq-1.2,max_delays_ns,10.941
bhola_acq-1.2,period_ns,0.941
bhola_acq-1.2,power_mw,34.7064
bhola_acq-1.2,setup_slack_ns,0.036853
bhola_acq-1.2,standard_cell_power_mw,8.37118
bhola_acq-1.2,synth_cells,48400
bhola_acq-1.2,timed_endpoints,60569
bhola_acq-1.2,wire_length_um,430497
bhola_acq-1.3,bench_combine_cycles,14336
bhola_acq-1.3,cell_area_um2,10012.6
bhola_acq-1.3,core_area_um2,40104.5
bhola_acq-1.3,die_area_um2,41877.9
bhola_acq-1.3,excepted_endpoints,4442
bhola_acq-1.3,exceptions,23
bhola_acq-1.3,hold_slack_ns,0.002101
bhola_acq-1.3,max_delays_ns,10.833
bhola_acq-1.3,period_ns,0.833
bhola_acq-1.3,power_mw,35.1685
bhola_acq-1.3,setup_slack_ns,0.010205
bhola_acq-1.3,standard_cell_power_mw,8.79212
bhola_acq-1.3,synth_cells,52833
bhola_acq-1.3,timed_endpoints,60663
bhola_acq-1.3,wire_length_um,460045
bhola_acq-1.4,bench_combine_cycles,14336
bhola_acq-1.4,cell_area_um2,9668.83
bhola_acq-1.4,core_area_um2,40104.5
bhola_acq-1.4,die_area_um2,41877.9
bhola_acq-1.4,excepted_endpoints,4442
bhola_acq-1.4,exceptions,23
bhola_acq-1.4,hold_slack_ns,0.001616
bhola_acq-1.4,max_delays_ns,10.833
bhola_acq-1.4,period_ns,0.833
bhola_acq-1.4,power_mw,35.0789
bhola_acq-1.4,setup_slack_ns,0.019902
bhola_acq-1.4,standard_cell_power_mw,8.70737
bhola_acq-1.4,synth_cells,49111
bhola_acq-1.4,timed_endpoints,60663
bhola_acq-1.4,wire_length_um,434787
bhola_acq-1.5,bench_combine_cycles,14336
bhola_acq-1.5,cell_area_um2,9914.81
bhola_acq-1.5,core_area_um2,40104.5
bhola_acq-1.5,die_area_um2,41877.9
bhola_acq-1.5,excepted_endpoints,4442
bhola_acq-1.5,exceptions,23
bhola_acq-1.5,hold_slack_ns,0.001814
bhola_acq-1.5,max_delays_ns,10.833
bhola_acq-1.5,period_ns,0.833
bhola_acq-1.5,power_mw,35.125
bhola_acq-1.5,setup_slack_ns,0.018037
bhola_acq-1.5,standard_cell_power_mw,8.754
bhola_acq-1.5,synth_cells,49111
bhola_acq-1.5,timed_endpoints,60663
bhola_acq-1.5,wire_length_um,437612
bhola_acq-1.5-drill,bench_combine_cycles,14336
bhola_acq-1.5-drill,cell_area_um2,9914.81
bhola_acq-1.5-drill,core_area_um2,40104.5
bhola_acq-1.5-drill,die_area_um2,41877.9
bhola_acq-1.5-drill,excepted_endpoints,4442
bhola_acq-1.5-drill,exceptions,23
bhola_acq-1.5-drill,hold_slack_ns,0.00161
bhola_acq-1.5-drill,max_delays_ns,10.833
bhola_acq-1.5-drill,period_ns,0.833
bhola_acq-1.5-drill,power_mw,35.1252
bhola_acq-1.5-drill,setup_slack_ns,0.018037
bhola_acq-1.5-drill,standard_cell_power_mw,8.75425
bhola_acq-1.5-drill,synth_cells,49111
bhola_acq-1.5-drill,timed_endpoints,60663
bhola_acq-1.5-drill,wire_length_um,437668
bhola_acq-1.6,bench_combine_cycles,14336
bhola_acq-1.6,cell_area_um2,9957.67
bhola_acq-1.6,core_area_um2,40104.5
bhola_acq-1.6,die_area_um2,41877.9
bhola_acq-1.6,excepted_endpoints,4460
bhola_acq-1.6,exceptions,23
bhola_acq-1.6,hold_slack_ns,0.001446
bhola_acq-1.6,max_delays_ns,10.833
bhola_acq-1.6,period_ns,0.833
bhola_acq-1.6,power_mw,35.1106
bhola_acq-1.6,setup_slack_ns,0.019211
bhola_acq-1.6,standard_cell_power_mw,8.73569
bhola_acq-1.6,synth_cells,49436
bhola_acq-1.6,timed_endpoints,60691
bhola_acq-1.6,wire_length_um,428798
