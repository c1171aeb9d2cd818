name,figure,value
eci,bench_cycles,8277
eci,bench_grant_latency_cycles,4
eci,bench_slice_gevents_per_s,3.2
eci,cell_area_um2,1791.58
eci,core_area_um2,137593
eci,die_area_um2,139851
eci,excepted_endpoints,16
eci,exceptions,6
eci,hold_slack_ns,0.021288
eci,max_delays_ns,1
eci,period_ns,1.25
eci,power_mw,507.295
eci,setup_slack_ns,0.178966
eci,synth_cells,6536
eci,timed_endpoints,13774
eci,wire_length_um,185575
eci_850,bench_cycles,8279
eci_850,bench_grant_latency_cycles,4
eci_850,bench_slice_gevents_per_s,3.401
eci_850,cell_area_um2,1633.19
eci_850,core_area_um2,137593
eci_850,die_area_um2,139851
eci_850,excepted_endpoints,16
eci_850,exceptions,6
eci_850,hold_slack_ns,0.015281
eci_850,max_delays_ns,1
eci_850,period_ns,1.176
eci_850,power_mw,535.747
eci_850,setup_slack_ns,0.191001
eci_850,synth_cells,6438
eci_850,timed_endpoints,13806
eci_850,wire_length_um,196289
eci_eco,bench_cycles,8277
eci_eco,bench_grant_latency_cycles,4
eci_eco,bench_slice_gevents_per_s,3.2
eci_eco,cell_area_um2,1800.18
eci_eco,core_area_um2,137593
eci_eco,die_area_um2,139851
eci_eco,excepted_endpoints,16
eci_eco,exceptions,6
eci_eco,hold_slack_ns,0.021288
eci_eco,max_delays_ns,1
eci_eco,period_ns,1.25
eci_eco,power_mw,507.319
eci_eco,setup_slack_ns,0.179085
eci_eco,synth_cells,6639
eci_eco,timed_endpoints,13806
eci_eco,wire_length_um,187747
eci_r13,bench_cycles,8277
eci_r13,bench_grant_latency_cycles,4
eci_r13,bench_slice_gevents_per_s,3.2
eci_r13,cell_area_um2,1637.96
eci_r13,core_area_um2,137593
eci_r13,die_area_um2,139851
eci_r13,excepted_endpoints,16
eci_r13,exceptions,6
eci_r13,hold_slack_ns,0.01578
eci_r13,max_delays_ns,1
eci_r13,period_ns,1.25
eci_r13,power_mw,507.323
eci_r13,setup_slack_ns,0.242367
eci_r13,synth_cells,6639
eci_r13,timed_endpoints,13806
eci_r13,wire_length_um,183968
eci_r14,bench_cycles,8277
eci_r14,bench_grant_latency_cycles,4
eci_r14,bench_slice_gevents_per_s,3.2
eci_r14,cell_area_um2,1630.2
eci_r14,core_area_um2,137593
eci_r14,die_area_um2,139851
eci_r14,excepted_endpoints,16
eci_r14,exceptions,6
eci_r14,hold_slack_ns,0.016065
eci_r14,max_delays_ns,1
eci_r14,period_ns,1.25
eci_r14,power_mw,505.008
eci_r14,setup_slack_ns,0.219567
eci_r14,synth_cells,6639
eci_r14,timed_endpoints,13806
eci_r14,wire_length_um,189762
eci_slice,bench_cycles,8277
eci_slice,bench_grant_latency_cycles,4
eci_slice,bench_slice_gevents_per_s,3.2
eci_slice,cell_area_um2,4679.2
eci_slice,core_area_um2,14149.1
eci_slice,die_area_um2,14411.1
eci_slice,excepted_endpoints,644
eci_slice,exceptions,10
eci_slice,hold_slack_ns,0.015482
eci_slice,max_delays_ns,1
eci_slice,period_ns,1.25
eci_slice,power_mw,63.0515
eci_slice,setup_slack_ns,0.091894
eci_slice,synth_cells,26380
eci_slice,timed_endpoints,23268
eci_slice,wire_length_um,258217
eci_slice_850,bench_cycles,8279
eci_slice_850,bench_grant_latency_cycles,4
eci_slice_850,bench_slice_gevents_per_s,3.401
eci_slice_850,cell_area_um2,4647.4
eci_slice_850,core_area_um2,14149.1
eci_slice_850,die_area_um2,14411.1
eci_slice_850,excepted_endpoints,644
eci_slice_850,exceptions,10
eci_slice_850,hold_slack_ns,0.014031
eci_slice_850,max_delays_ns,1
eci_slice_850,period_ns,1.176
eci_slice_850,power_mw,66.6168
eci_slice_850,setup_slack_ns,0.063061
eci_slice_850,synth_cells,24659
eci_slice_850,timed_endpoints,23308
eci_slice_850,wire_length_um,275325
eci_slice_r13,bench_cycles,8277
eci_slice_r13,bench_grant_latency_cycles,4
eci_slice_r13,bench_slice_gevents_per_s,3.2
eci_slice_r13,cell_area_um2,4657.64
eci_slice_r13,core_area_um2,14149.1
eci_slice_r13,die_area_um2,14411.1
eci_slice_r13,excepted_endpoints,644
eci_slice_r13,exceptions,10
eci_slice_r13,hold_slack_ns,0.013934
eci_slice_r13,max_delays_ns,1
eci_slice_r13,period_ns,1.25
eci_slice_r13,power_mw,63.0663
eci_slice_r13,setup_slack_ns,0.080618
eci_slice_r13,synth_cells,26380
eci_slice_r13,timed_endpoints,23268
eci_slice_r13,wire_length_um,261032
eci_slice_r14,bench_cycles,8277
eci_slice_r14,bench_grant_latency_cycles,4
eci_slice_r14,bench_slice_gevents_per_s,3.2
eci_slice_r14,cell_area_um2,4706.23
eci_slice_r14,core_area_um2,14149.1
eci_slice_r14,die_area_um2,14411.1
eci_slice_r14,excepted_endpoints,644
eci_slice_r14,exceptions,10
eci_slice_r14,hold_slack_ns,0.014318
eci_slice_r14,max_delays_ns,1
eci_slice_r14,period_ns,1.25
eci_slice_r14,power_mw,62.7687
eci_slice_r14,setup_slack_ns,0.084476
eci_slice_r14,synth_cells,26061
eci_slice_r14,timed_endpoints,23308
eci_slice_r14,wire_length_um,274294
