name,figure,value
emt_solver,bench_refactor_step_cycles,5236
emt_solver,bench_step_cycles,3943
emt_solver,cell_area_um2,7249.23
emt_solver,core_area_um2,39312.5
emt_solver,die_area_um2,39312.5
emt_solver,excepted_endpoints,18666
emt_solver,exceptions,13
emt_solver,hold_slack_ns,0.009816
emt_solver,max_delays_ns,11.111
emt_solver,period_ns,1.111
emt_solver,power_mw,58.1503
emt_solver,setup_slack_ns,0.026435
emt_solver,synth_cells,43871
emt_solver,timed_endpoints,47759
emt_solver,wire_length_um,407039
emt_solver_1ghz,bench_refactor_step_cycles,5236
emt_solver_1ghz,bench_step_cycles,3943
emt_solver_1ghz,cell_area_um2,7277.97
emt_solver_1ghz,core_area_um2,39312.5
emt_solver_1ghz,die_area_um2,39312.5
emt_solver_1ghz,excepted_endpoints,18678
emt_solver_1ghz,exceptions,13
emt_solver_1ghz,hold_slack_ns,0.010985
emt_solver_1ghz,max_delays_ns,11
emt_solver_1ghz,period_ns,1
emt_solver_1ghz,power_mw,64.3267
emt_solver_1ghz,setup_slack_ns,0.021017
emt_solver_1ghz,synth_cells,43899
emt_solver_1ghz,timed_endpoints,47777
emt_solver_1ghz,wire_length_um,396598
emt_solver_1ghz_lp,bench_refactor_step_cycles,5236
emt_solver_1ghz_lp,bench_step_cycles,3943
emt_solver_1ghz_lp,cell_area_um2,7482.73
emt_solver_1ghz_lp,core_area_um2,39312.5
emt_solver_1ghz_lp,die_area_um2,39312.5
emt_solver_1ghz_lp,excepted_endpoints,18802
emt_solver_1ghz_lp,exceptions,13
emt_solver_1ghz_lp,hold_slack_ns,0.011072
emt_solver_1ghz_lp,max_delays_ns,11
emt_solver_1ghz_lp,period_ns,1
emt_solver_1ghz_lp,power_mw,27.8929
emt_solver_1ghz_lp,setup_slack_ns,0.026538
emt_solver_1ghz_lp,synth_cells,43935
emt_solver_1ghz_lp,timed_endpoints,47963
emt_solver_1ghz_lp,wire_length_um,403443
emt_solver_1ghz_respin,bench_refactor_step_cycles,5236
emt_solver_1ghz_respin,bench_step_cycles,3943
emt_solver_1ghz_respin,cell_area_um2,7374.7
emt_solver_1ghz_respin,core_area_um2,39312.5
emt_solver_1ghz_respin,die_area_um2,39312.5
emt_solver_1ghz_respin,excepted_endpoints,18806
emt_solver_1ghz_respin,exceptions,13
emt_solver_1ghz_respin,hold_slack_ns,0.008185
emt_solver_1ghz_respin,max_delays_ns,11
emt_solver_1ghz_respin,period_ns,1
emt_solver_1ghz_respin,power_mw,27.8691
emt_solver_1ghz_respin,setup_slack_ns,0.025074
emt_solver_1ghz_respin,synth_cells,44004
emt_solver_1ghz_respin,timed_endpoints,47973
emt_solver_1ghz_respin,wire_length_um,405757
emt_solver_1ghz_rev3,bench_refactor_step_cycles,5236
emt_solver_1ghz_rev3,bench_step_cycles,3943
emt_solver_1ghz_rev3,cell_area_um2,7482.73
emt_solver_1ghz_rev3,core_area_um2,39312.5
emt_solver_1ghz_rev3,die_area_um2,39312.5
emt_solver_1ghz_rev3,eco_nets_rerouted,34
emt_solver_1ghz_rev3,excepted_endpoints,18802
emt_solver_1ghz_rev3,exceptions,13
emt_solver_1ghz_rev3,hold_slack_ns,0.011111
emt_solver_1ghz_rev3,max_delays_ns,11
emt_solver_1ghz_rev3,period_ns,1
emt_solver_1ghz_rev3,power_mw,27.8932
emt_solver_1ghz_rev3,setup_slack_ns,0.026538
emt_solver_1ghz_rev3,synth_cells,44004
emt_solver_1ghz_rev3,timed_endpoints,47967
emt_solver_1ghz_rev3,wire_length_um,403771
emt_solver_1ghz_ring,bench_budget_refactor_step_cycles,5168
emt_solver_1ghz_ring,bench_budget_step_cycles,3999
emt_solver_1ghz_ring,bench_refactor_step_cycles,5229
emt_solver_1ghz_ring,bench_step_cycles,3936
emt_solver_1ghz_ring,cell_area_um2,7349.24
emt_solver_1ghz_ring,core_area_um2,39312.5
emt_solver_1ghz_ring,die_area_um2,39312.5
emt_solver_1ghz_ring,excepted_endpoints,18902
emt_solver_1ghz_ring,exceptions,13
emt_solver_1ghz_ring,hold_slack_ns,0.00844
emt_solver_1ghz_ring,max_delays_ns,11
emt_solver_1ghz_ring,period_ns,1
emt_solver_1ghz_ring,power_mw,27.8347
emt_solver_1ghz_ring,setup_slack_ns,0.025168
emt_solver_1ghz_ring,synth_cells,44064
emt_solver_1ghz_ring,timed_endpoints,48213
emt_solver_1ghz_ring,wire_length_um,418710
emt_solver_rev2,bench_refactor_step_cycles,5236
emt_solver_rev2,bench_step_cycles,3943
emt_solver_rev2,cell_area_um2,7253.96
emt_solver_rev2,core_area_um2,39312.5
emt_solver_rev2,die_area_um2,39312.5
emt_solver_rev2,eco_cells_removed,8
emt_solver_rev2,eco_cells_resized,0
emt_solver_rev2,eco_nets_rerouted,152
emt_solver_rev2,excepted_endpoints,18678
emt_solver_rev2,exceptions,13
emt_solver_rev2,hold_slack_ns,0.009014
emt_solver_rev2,max_delays_ns,11.111
emt_solver_rev2,period_ns,1.111
emt_solver_rev2,power_mw,58.1523
emt_solver_rev2,setup_slack_ns,0.026324
emt_solver_rev2,synth_cells,43516
emt_solver_rev2,timed_endpoints,47777
emt_solver_rev2,wire_length_um,408193
