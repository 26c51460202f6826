name,figure,value
plankton_dir,bench_first_response_cycles,6
plankton_dir,bench_lookups_per_kcycle,1000
plankton_dir,cell_area_um2,7817.55
plankton_dir,core_area_um2,30425.7
plankton_dir,die_area_um2,30809
plankton_dir,excepted_endpoints,1520
plankton_dir,exceptions,14
plankton_dir,hold_slack_ns,0.005004
plankton_dir,max_delays_ns,1.25
plankton_dir,period_ns,1.25
plankton_dir,power_mw,73.8862
plankton_dir,setup_slack_ns,0.010653
plankton_dir,synth_cells,50794
plankton_dir,timed_endpoints,35616
plankton_dir,wire_length_um,550203
plankton_dir_900,bench_first_response_cycles,6
plankton_dir_900,bench_lookups_per_kcycle,1000
plankton_dir_900,cell_area_um2,7855.38
plankton_dir_900,core_area_um2,30425.7
plankton_dir_900,die_area_um2,30809
plankton_dir_900,excepted_endpoints,1520
plankton_dir_900,exceptions,14
plankton_dir_900,hold_slack_ns,0.005002
plankton_dir_900,max_delays_ns,1.111
plankton_dir_900,period_ns,1.111
plankton_dir_900,power_mw,78.0226
plankton_dir_900,setup_slack_ns,0.027155
plankton_dir_900,synth_cells,48873
plankton_dir_900,timed_endpoints,35476
plankton_dir_900,wire_length_um,549380
plankton_dir_eco,bench_first_response_cycles,6
plankton_dir_eco,bench_lookups_per_kcycle,1000
plankton_dir_eco,bench_replay_share_above_pct,100
plankton_dir_eco,bench_replay_share_below_pct,50
plankton_dir_eco,cell_area_um2,7827.52
plankton_dir_eco,core_area_um2,30425.7
plankton_dir_eco,die_area_um2,30809
plankton_dir_eco,excepted_endpoints,1544
plankton_dir_eco,exceptions,14
plankton_dir_eco,hold_slack_ns,0.003056
plankton_dir_eco,max_delays_ns,1.25
plankton_dir_eco,period_ns,1.25
plankton_dir_eco,power_mw,73.9025
plankton_dir_eco,setup_slack_ns,0.008043
plankton_dir_eco,synth_cells,50915
plankton_dir_eco,timed_endpoints,35664
plankton_dir_eco,wire_length_um,551046
