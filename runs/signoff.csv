name,figure,value
dwu_part,bench_token_cycles,128
dwu_part,cell_area_um2,8343.08
dwu_part,core_area_um2,14427.2
dwu_part,die_area_um2,14579.1
dwu_part,excepted_endpoints,0
dwu_part,exceptions,2
dwu_part,hold_slack_ns,0.009617
dwu_part,period_ns,0.909
dwu_part,power_mw,78.2103
dwu_part,setup_slack_ns,0.01855
dwu_part,synth_cells,42118
dwu_part,timed_endpoints,47520
dwu_part,wire_length_um,284730
dwu_part_1200,bench_token_cycles,128
dwu_part_1200,cell_area_um2,8248.39
dwu_part_1200,core_area_um2,14427.2
dwu_part_1200,die_area_um2,14579.1
dwu_part_1200,excepted_endpoints,0
dwu_part_1200,exceptions,2
dwu_part_1200,hold_slack_ns,0.005442
dwu_part_1200,period_ns,0.833
dwu_part_1200,power_mw,85.05
dwu_part_1200,setup_slack_ns,0.018406
dwu_part_1200,synth_cells,42647
dwu_part_1200,timed_endpoints,47520
dwu_part_1200,wire_length_um,279070
dwu_top,bench_token_cycles,128
dwu_top,cell_area_um2,5379.12
dwu_top,core_area_um2,22787.1
dwu_top,die_area_um2,82312.7
dwu_top,excepted_endpoints,242
dwu_top,exceptions,12
dwu_top,hold_slack_ns,0.011397
dwu_top,max_delays_ns,14.727
dwu_top,period_ns,0.909
dwu_top,power_mw,324.382
dwu_top,setup_slack_ns,0.006103
dwu_top,synth_cells,15671
dwu_top,timed_endpoints,29614
dwu_top,wire_length_um,490777
dwu_top_1200,bench_token_cycles,128
dwu_top_1200,cell_area_um2,5501.72
dwu_top_1200,core_area_um2,22787.1
dwu_top_1200,die_area_um2,82312.7
dwu_top_1200,excepted_endpoints,242
dwu_top_1200,exceptions,12
dwu_top_1200,hold_slack_ns,0.010476
dwu_top_1200,max_delays_ns,14.499
dwu_top_1200,period_ns,0.833
dwu_top_1200,power_mw,353.557
dwu_top_1200,setup_slack_ns,0.01836
dwu_top_1200,synth_cells,15304
dwu_top_1200,timed_endpoints,29614
dwu_top_1200,wire_length_um,499886
