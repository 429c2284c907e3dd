name,figure,value
acq_channel,bench_hypothesis_cycles,33474
acq_channel,cell_area_um2,382280
acq_channel,core_area_um2,1.05694e+06
acq_channel,die_area_um2,1.05694e+06
acq_channel,excepted_endpoints,0
acq_channel,exceptions,4
acq_channel,hold_slack_ns,0.098925
acq_channel,period_ns,8.6957
acq_channel,power_mw,13.7472
acq_channel,setup_slack_ns,0.707246
acq_channel,synth_cells,17543
acq_channel,timed_endpoints,29708
acq_channel,wire_length_um,1.07407e+06
acq_channel_low_power,bench_hypothesis_cycles,33473
acq_channel_low_power,cell_area_um2,381124
acq_channel_low_power,core_area_um2,1.05694e+06
acq_channel_low_power,die_area_um2,1.05694e+06
acq_channel_low_power,excepted_endpoints,0
acq_channel_low_power,exceptions,4
acq_channel_low_power,hold_slack_ns,0.093873
acq_channel_low_power,period_ns,8.6957
acq_channel_low_power,power_mw,6.8018
acq_channel_low_power,setup_slack_ns,0.92697
acq_channel_low_power,synth_cells,17519
acq_channel_low_power,timed_endpoints,29736
acq_channel_low_power,wire_length_um,1.08354e+06
acq_channel_recovery,bench_hypothesis_cycles,33473
acq_channel_recovery,cell_area_um2,385061
acq_channel_recovery,core_area_um2,1.05694e+06
acq_channel_recovery,die_area_um2,1.05694e+06
acq_channel_recovery,excepted_endpoints,0
acq_channel_recovery,exceptions,4
acq_channel_recovery,hold_slack_ns,0.105132
acq_channel_recovery,period_ns,8.6957
acq_channel_recovery,power_mw,6.55085
acq_channel_recovery,setup_slack_ns,0.740345
acq_channel_recovery,synth_cells,17519
acq_channel_recovery,timed_endpoints,29764
acq_channel_recovery,wire_length_um,962444
acq_channel_repair,bench_hypothesis_cycles,33473
acq_channel_repair,cell_area_um2,385061
acq_channel_repair,core_area_um2,1.05694e+06
acq_channel_repair,die_area_um2,1.05694e+06
acq_channel_repair,excepted_endpoints,0
acq_channel_repair,exceptions,4
acq_channel_repair,hold_slack_ns,0.105132
acq_channel_repair,period_ns,8.6957
acq_channel_repair,power_mw,6.55085
acq_channel_repair,setup_slack_ns,0.740345
acq_channel_repair,synth_cells,17519
acq_channel_repair,timed_endpoints,29764
acq_channel_repair,wire_length_um,962444
acq_channel_wide,bench_hypothesis_cycles,33857
acq_channel_wide,cell_area_um2,454010
acq_channel_wide,core_area_um2,1.1489e+06
acq_channel_wide,die_area_um2,1.1489e+06
acq_channel_wide,excepted_endpoints,0
acq_channel_wide,exceptions,4
acq_channel_wide,hold_slack_ns,0.082515
acq_channel_wide,period_ns,8.6957
acq_channel_wide,power_mw,9.38118
acq_channel_wide,setup_slack_ns,1.01673
acq_channel_wide,synth_cells,19937
acq_channel_wide,timed_endpoints,34948
acq_channel_wide,wire_length_um,1.0723e+06
acq_channel_wide_repair,bench_hypothesis_cycles,33857
acq_channel_wide_repair,cell_area_um2,454010
acq_channel_wide_repair,core_area_um2,1.1489e+06
acq_channel_wide_repair,die_area_um2,1.1489e+06
acq_channel_wide_repair,excepted_endpoints,0
acq_channel_wide_repair,exceptions,4
acq_channel_wide_repair,hold_slack_ns,0.082515
acq_channel_wide_repair,period_ns,8.6957
acq_channel_wide_repair,power_mw,9.38118
acq_channel_wide_repair,setup_slack_ns,1.01673
acq_channel_wide_repair,synth_cells,19937
acq_channel_wide_repair,timed_endpoints,34948
acq_channel_wide_repair,wire_length_um,1.0723e+06
wareham_acq,bench_hypothesis_cycles,33474
wareham_acq,cell_area_um2,517050
wareham_acq,core_area_um2,6.32498e+06
wareham_acq,die_area_um2,6.32498e+06
wareham_acq,excepted_endpoints,1262
wareham_acq,exceptions,29
wareham_acq,hold_slack_ns,0.088375
wareham_acq,max_delays_ns,8.6957
wareham_acq,period_ns,8.6957
wareham_acq,power_mw,90.4734
wareham_acq,setup_slack_ns,0.438893
wareham_acq,synth_cells,18599
wareham_acq,timed_endpoints,48500
wareham_acq,wire_length_um,4.23681e+06
wareham_acq_low_power,bench_hypothesis_cycles,33473
wareham_acq_low_power,cell_area_um2,542682
wareham_acq_low_power,core_area_um2,6.32498e+06
wareham_acq_low_power,die_area_um2,6.32498e+06
wareham_acq_low_power,excepted_endpoints,1346
wareham_acq_low_power,exceptions,29
wareham_acq_low_power,hold_slack_ns,0.111515
wareham_acq_low_power,max_delays_ns,8.6957
wareham_acq_low_power,period_ns,8.6957
wareham_acq_low_power,power_mw,46.504
wareham_acq_low_power,setup_slack_ns,0.324151
wareham_acq_low_power,synth_cells,18780
wareham_acq_low_power,timed_endpoints,48970
wareham_acq_low_power,wire_length_um,4.56236e+06
wareham_acq_profile_span,bench_hypothesis_cycles,33473
wareham_acq_profile_span,cell_area_um2,518309
wareham_acq_profile_span,core_area_um2,6.32498e+06
wareham_acq_profile_span,die_area_um2,6.32498e+06
wareham_acq_profile_span,excepted_endpoints,1262
wareham_acq_profile_span,exceptions,29
wareham_acq_profile_span,hold_slack_ns,0.088402
wareham_acq_profile_span,max_delays_ns,8.6957
wareham_acq_profile_span,period_ns,8.6957
wareham_acq_profile_span,power_mw,90.4498
wareham_acq_profile_span,setup_slack_ns,0.436088
wareham_acq_profile_span,synth_cells,18601
wareham_acq_profile_span,timed_endpoints,48580
wareham_acq_profile_span,wire_length_um,4.25317e+06
wareham_acq_recovery,bench_hypothesis_cycles,33473
wareham_acq_recovery,cell_area_um2,528580
wareham_acq_recovery,core_area_um2,6.32498e+06
wareham_acq_recovery,die_area_um2,6.32498e+06
wareham_acq_recovery,excepted_endpoints,1340
wareham_acq_recovery,exceptions,29
wareham_acq_recovery,hold_slack_ns,0.112933
wareham_acq_recovery,max_delays_ns,8.6957
wareham_acq_recovery,period_ns,8.6957
wareham_acq_recovery,power_mw,43.885
wareham_acq_recovery,setup_slack_ns,0.735663
wareham_acq_recovery,synth_cells,18780
wareham_acq_recovery,timed_endpoints,49142
wareham_acq_recovery,wire_length_um,3.91296e+06
wareham_acq_repair,bench_hypothesis_cycles,33473
wareham_acq_repair,cell_area_um2,543451
wareham_acq_repair,core_area_um2,6.32498e+06
wareham_acq_repair,die_area_um2,6.32498e+06
wareham_acq_repair,excepted_endpoints,1336
wareham_acq_repair,exceptions,29
wareham_acq_repair,hold_slack_ns,0.089841
wareham_acq_repair,max_delays_ns,8.6957
wareham_acq_repair,period_ns,8.6957
wareham_acq_repair,power_mw,43.8677
wareham_acq_repair,setup_slack_ns,0.315301
wareham_acq_repair,synth_cells,20835
wareham_acq_repair,timed_endpoints,46478
wareham_acq_repair,wire_length_um,4.19073e+06
wareham_acq_replaced_flags,bench_hypothesis_cycles,33473
wareham_acq_replaced_flags,cell_area_um2,528580
wareham_acq_replaced_flags,core_area_um2,6.32498e+06
wareham_acq_replaced_flags,die_area_um2,6.32498e+06
wareham_acq_replaced_flags,excepted_endpoints,1340
wareham_acq_replaced_flags,exceptions,29
wareham_acq_replaced_flags,hold_slack_ns,0.112933
wareham_acq_replaced_flags,max_delays_ns,8.6957
wareham_acq_replaced_flags,period_ns,8.6957
wareham_acq_replaced_flags,power_mw,43.9115
wareham_acq_replaced_flags,setup_slack_ns,0.735272
wareham_acq_replaced_flags,synth_cells,18762
wareham_acq_replaced_flags,timed_endpoints,49182
wareham_acq_replaced_flags,wire_length_um,3.92556e+06
wareham_acq_wide,bench_hypothesis_cycles,33857
wareham_acq_wide,cell_area_um2,530380
wareham_acq_wide,core_area_um2,6.77859e+06
wareham_acq_wide,die_area_um2,6.77859e+06
wareham_acq_wide,excepted_endpoints,1336
wareham_acq_wide,exceptions,29
wareham_acq_wide,hold_slack_ns,0.092556
wareham_acq_wide,max_delays_ns,8.6957
wareham_acq_wide,period_ns,8.6957
wareham_acq_wide,power_mw,55.2044
wareham_acq_wide,setup_slack_ns,0.383689
wareham_acq_wide,synth_cells,18763
wareham_acq_wide,timed_endpoints,49180
wareham_acq_wide,wire_length_um,4.12051e+06
wareham_acq_wide_repair,bench_hypothesis_cycles,33857
wareham_acq_wide_repair,cell_area_um2,535339
wareham_acq_wide_repair,core_area_um2,6.77859e+06
wareham_acq_wide_repair,die_area_um2,6.77859e+06
wareham_acq_wide_repair,excepted_endpoints,1336
wareham_acq_wide_repair,exceptions,29
wareham_acq_wide_repair,hold_slack_ns,0.092637
wareham_acq_wide_repair,max_delays_ns,8.6957
wareham_acq_wide_repair,period_ns,8.6957
wareham_acq_wide_repair,power_mw,55.005
wareham_acq_wide_repair,setup_slack_ns,0.437581
wareham_acq_wide_repair,synth_cells,20782
wareham_acq_wide_repair,timed_endpoints,46474
wareham_acq_wide_repair,wire_length_um,4.23642e+06
