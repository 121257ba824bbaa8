name,figure,value
dwu_part,bench_token_cycles,128
dwu_part,cell_area_um2,8480.41
dwu_part,core_area_um2,14427.2
dwu_part,die_area_um2,14579.1
dwu_part,excepted_endpoints,0
dwu_part,exceptions,2
dwu_part,hold_slack_ns,0.006386
dwu_part,period_ns,0.909
dwu_part,power_mw,78.874
dwu_part,setup_slack_ns,0.028562
dwu_part,synth_cells,42265
dwu_part,timed_endpoints,47520
dwu_part,wire_length_um,277009
dwu_part_1200,bench_token_cycles,128
dwu_part_1200,cell_area_um2,8406.35
dwu_part_1200,core_area_um2,14427.2
dwu_part_1200,die_area_um2,14579.1
dwu_part_1200,excepted_endpoints,0
dwu_part_1200,exceptions,2
dwu_part_1200,hold_slack_ns,0.007451
dwu_part_1200,period_ns,0.833
dwu_part_1200,power_mw,85.3584
dwu_part_1200,setup_slack_ns,0.017886
dwu_part_1200,synth_cells,42388
dwu_part_1200,timed_endpoints,47520
dwu_part_1200,wire_length_um,264262
dwu_top,bench_token_cycles,128
dwu_top,cell_area_um2,5494.58
dwu_top,core_area_um2,22787.1
dwu_top,die_area_um2,82312.7
dwu_top,excepted_endpoints,254
dwu_top,exceptions,12
dwu_top,hold_slack_ns,0.008859
dwu_top,max_delays_ns,14.727
dwu_top,period_ns,0.909
dwu_top,power_mw,327.073
dwu_top,setup_slack_ns,0.085082
dwu_top,synth_cells,15673
dwu_top,timed_endpoints,29926
dwu_top,wire_length_um,488637
dwu_top_1200,bench_token_cycles,128
dwu_top_1200,cell_area_um2,5486.98
dwu_top_1200,core_area_um2,22787.1
dwu_top_1200,die_area_um2,82312.7
dwu_top_1200,excepted_endpoints,254
dwu_top_1200,exceptions,12
dwu_top_1200,hold_slack_ns,0.01019
dwu_top_1200,max_delays_ns,14.499
dwu_top_1200,period_ns,0.833
dwu_top_1200,power_mw,354.973
dwu_top_1200,setup_slack_ns,0.0176
dwu_top_1200,synth_cells,15610
dwu_top_1200,timed_endpoints,29926
dwu_top_1200,wire_length_um,499235
