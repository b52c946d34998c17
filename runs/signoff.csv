name,figure,value
mdu,bench_lanes,2
mdu,bench_mb_interval_cycles,1294
mdu,cell_area_um2,619504
mdu,core_area_um2,7.55233e+06
mdu,die_area_um2,7.61427e+06
mdu,excepted_endpoints,176
mdu,exceptions,8
mdu,hold_slack_ns,0.100944
mdu,max_delays_ns,13.333
mdu,mb_cycle_margin,66
mdu,period_ns,13.333
mdu,power_mw,115.181
mdu,setup_slack_ns,0.291072
mdu,synth_cells,39743
mdu,timed_endpoints,52530
mdu,wire_length_um,3.54552e+06
