name,figure,value
mdu,bench_lanes,2
mdu,bench_mb_interval_cycles,1294
mdu,cell_area_um2,629176
mdu,core_area_um2,7.55233e+06
mdu,die_area_um2,7.61427e+06
mdu,excepted_endpoints,180
mdu,exceptions,8
mdu,hold_slack_ns,0.092431
mdu,max_delays_ns,13.333
mdu,mb_cycle_margin,66
mdu,period_ns,13.333
mdu,power_mw,118.678
mdu,setup_slack_ns,0.692019
mdu,synth_cells,39679
mdu,timed_endpoints,52626
mdu,wire_length_um,3.64572e+06
mdu_eco,bench_lanes,2
mdu_eco,bench_mb_interval_cycles,1294
mdu_eco,cell_area_um2,639209
mdu_eco,core_area_um2,7.55233e+06
mdu_eco,die_area_um2,7.61427e+06
mdu_eco,excepted_endpoints,176
mdu_eco,exceptions,8
mdu_eco,hold_slack_ns,0.086893
mdu_eco,max_delays_ns,13.333
mdu_eco,mb_cycle_margin,66
mdu_eco,period_ns,13.333
mdu_eco,power_mw,119.177
mdu_eco,setup_slack_ns,0.769411
mdu_eco,synth_cells,39753
mdu_eco,timed_endpoints,52578
mdu_eco,wire_length_um,3.64841e+06
mdu_r2,bench_lanes,2
mdu_r2,bench_mb_interval_cycles,1294
mdu_r2,cell_area_um2,654441
mdu_r2,core_area_um2,7.19888e+06
mdu_r2,die_area_um2,7.25905e+06
mdu_r2,excepted_endpoints,180
mdu_r2,exceptions,8
mdu_r2,hold_slack_ns,0.100238
mdu_r2,max_delays_ns,13.333
mdu_r2,mb_cycle_margin,66
mdu_r2,period_ns,13.333
mdu_r2,power_mw,120.048
mdu_r2,setup_slack_ns,1.09518
mdu_r2,synth_cells,39679
mdu_r2,timed_endpoints,52626
mdu_r2,wire_length_um,3.66896e+06
mdu_r2_eco,bench_lanes,2
mdu_r2_eco,bench_mb_interval_cycles,1294
mdu_r2_eco,cell_area_um2,642032
mdu_r2_eco,core_area_um2,7.19888e+06
mdu_r2_eco,die_area_um2,7.25905e+06
mdu_r2_eco,excepted_endpoints,176
mdu_r2_eco,exceptions,8
mdu_r2_eco,hold_slack_ns,0.102182
mdu_r2_eco,max_delays_ns,13.333
mdu_r2_eco,mb_cycle_margin,66
mdu_r2_eco,period_ns,13.333
mdu_r2_eco,power_mw,118.891
mdu_r2_eco,setup_slack_ns,0.900504
mdu_r2_eco,synth_cells,39753
mdu_r2_eco,timed_endpoints,52578
mdu_r2_eco,wire_length_um,3.66449e+06
