name,figure,value
cwd_chip,bench_beam_interval_cycles,1600
cwd_chip,bench_partial_interval_cycles,200
cwd_chip,bench_residual_leakage_db,-46.1
cwd_chip,cell_area_um2,440072
cwd_chip,core_area_um2,8.02977e+06
cwd_chip,die_area_um2,1.25698e+07
cwd_chip,excepted_endpoints,7490
cwd_chip,exceptions,31
cwd_chip,hold_slack_ns,0.048607
cwd_chip,max_delays_ns,68
cwd_chip,period_ns,8
cwd_chip,power_mw,209.934
cwd_chip,setup_slack_ns,0.090827
cwd_chip,synth_cells,17158
cwd_chip,timed_endpoints,29807
cwd_chip,wire_length_um,2.33575e+06
cwd_part,bench_partial_interval_cycles,200
cwd_part,cell_area_um2,780502
cwd_part,core_area_um2,1.56411e+06
cwd_part,die_area_um2,1.60255e+06
cwd_part,excepted_endpoints,0
cwd_part,exceptions,7
cwd_part,hold_slack_ns,0.062625
cwd_part,period_ns,8
cwd_part,power_mw,47.2636
cwd_part,setup_slack_ns,0.271524
cwd_part,synth_cells,43299
cwd_part,timed_endpoints,44424
cwd_part,wire_length_um,2.23335e+06
