name,figure,value
maragheh_ns,bench_bist_cycles,5129
maragheh_ns,bench_samples_per_kcycle,5390
maragheh_ns,cell_area_um2,4176.51
maragheh_ns,core_area_um2,153475
maragheh_ns,die_area_um2,156927
maragheh_ns,excepted_endpoints,1716
maragheh_ns,exceptions,27
maragheh_ns,hold_slack_ns,0.013129
maragheh_ns,max_delays_ns,32.445
maragheh_ns,period_ns,1.111
maragheh_ns,power_mw,325.98
maragheh_ns,setup_slack_ns,0.135311
maragheh_ns,synth_cells,15555
maragheh_ns,timed_endpoints,33472
maragheh_ns,wire_length_um,668606
maragheh_ns_1g,bench_bist_cycles,5129
maragheh_ns_1g,bench_samples_per_kcycle,5390
maragheh_ns_1g,cell_area_um2,4176.51
maragheh_ns_1g,core_area_um2,153475
maragheh_ns_1g,die_area_um2,156927
maragheh_ns_1g,excepted_endpoints,1716
maragheh_ns_1g,exceptions,27
maragheh_ns_1g,hold_slack_ns,0.013129
maragheh_ns_1g,max_delays_ns,32.445
maragheh_ns_1g,period_ns,1
maragheh_ns_1g,power_mw,360.886
maragheh_ns_1g,setup_slack_ns,0.024311
maragheh_ns_1g,synth_cells,15555
maragheh_ns_1g,timed_endpoints,33472
maragheh_ns_1g,wire_length_um,668606
maragheh_ns_eco,bench_bist_cycles,5129
maragheh_ns_eco,bench_samples_per_kcycle,5390
maragheh_ns_eco,cell_area_um2,4481.57
maragheh_ns_eco,core_area_um2,163651
maragheh_ns_eco,die_area_um2,167215
maragheh_ns_eco,excepted_endpoints,1374
maragheh_ns_eco,exceptions,27
maragheh_ns_eco,hold_slack_ns,0.009446
maragheh_ns_eco,max_delays_ns,32.445
maragheh_ns_eco,period_ns,1.111
maragheh_ns_eco,power_mw,342.964
maragheh_ns_eco,setup_slack_ns,0.016193
maragheh_ns_eco,synth_cells,16519
maragheh_ns_eco,timed_endpoints,34570
maragheh_ns_eco,wire_length_um,700820
ns_tile,bench_bist_cycles,5129
ns_tile,bench_samples_per_kcycle,5390
ns_tile,cell_area_um2,10873.1
ns_tile,core_area_um2,23962.5
ns_tile,die_area_um2,25376.2
ns_tile,excepted_endpoints,0
ns_tile,exceptions,8
ns_tile,hold_slack_ns,0.010039
ns_tile,period_ns,1.111
ns_tile,power_mw,78.1883
ns_tile,setup_slack_ns,0.037427
ns_tile,synth_cells,53935
ns_tile,timed_endpoints,103892
ns_tile,wire_length_um,532593
ns_tile_1g,bench_bist_cycles,5129
ns_tile_1g,bench_samples_per_kcycle,5390
ns_tile_1g,cell_area_um2,10873.1
ns_tile_1g,core_area_um2,23962.5
ns_tile_1g,die_area_um2,25376.2
ns_tile_1g,excepted_endpoints,0
ns_tile_1g,exceptions,8
ns_tile_1g,hold_slack_ns,0.010039
ns_tile_1g,logic_power_mw,18.7325
ns_tile_1g,period_ns,1
ns_tile_1g,power_mw,86.5573
ns_tile_1g,setup_slack_ns,0.004127
ns_tile_1g,synth_cells,53935
ns_tile_1g,timed_endpoints,103892
ns_tile_1g,wire_length_um,532593
