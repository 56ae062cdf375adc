name,figure,value
cwd_chip,bench_beam_interval_cycles,1600
cwd_chip,bench_partial_interval_cycles,200
cwd_chip,bench_residual_leakage_db,-46.1
cwd_chip,cell_area_um2,426836
cwd_chip,core_area_um2,7.35893e+06
cwd_chip,die_area_um2,1.17232e+07
cwd_chip,excepted_endpoints,7372
cwd_chip,exceptions,31
cwd_chip,hold_slack_ns,0.023523
cwd_chip,max_delays_ns,68
cwd_chip,period_ns,8
cwd_chip,power_mw,161.893
cwd_chip,setup_slack_ns,0.219757
cwd_chip,synth_cells,17248
cwd_chip,timed_endpoints,29534
cwd_chip,wire_length_um,1.99909e+06
cwd_chip_eco,bench_beam_interval_cycles,1600
cwd_chip_eco,bench_partial_interval_cycles,200
cwd_chip_eco,bench_residual_leakage_db,-46.1
cwd_chip_eco,cell_area_um2,418640
cwd_chip_eco,core_area_um2,7.44978e+06
cwd_chip_eco,die_area_um2,1.18365e+07
cwd_chip_eco,excepted_endpoints,7192
cwd_chip_eco,exceptions,31
cwd_chip_eco,hold_slack_ns,0.055108
cwd_chip_eco,max_delays_ns,68
cwd_chip_eco,period_ns,8
cwd_chip_eco,power_mw,202.547
cwd_chip_eco,setup_slack_ns,0.487168
cwd_chip_eco,synth_cells,17189
cwd_chip_eco,timed_endpoints,29497
cwd_chip_eco,wire_length_um,1.95403e+06
cwd_part,bench_partial_interval_cycles,200
cwd_part,cell_area_um2,736922
cwd_part,core_area_um2,1.49426e+06
cwd_part,die_area_um2,1.53181e+06
cwd_part,excepted_endpoints,0
cwd_part,exceptions,7
cwd_part,hold_slack_ns,0.065871
cwd_part,period_ns,8
cwd_part,power_mw,35.4228
cwd_part,setup_slack_ns,0.475989
cwd_part,synth_cells,39586
cwd_part,timed_endpoints,42998
cwd_part,wire_length_um,2.1372e+06
