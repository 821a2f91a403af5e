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
