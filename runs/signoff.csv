name,figure,value
lti_index,bench_bank_rate_milli,298
lti_index,bench_cycles_per_block,559
lti_index,bench_dropped_postings,0
lti_index,bench_hotbank_bank_load_0,1199
lti_index,bench_hotbank_bank_load_1,1143
lti_index,bench_hotbank_bank_load_2,1191
lti_index,bench_hotbank_bank_load_3,1192
lti_index,bench_hotbank_bank_load_4,1032
lti_index,bench_hotbank_bank_load_5,972
lti_index,bench_hotbank_bank_load_6,1006
lti_index,bench_hotbank_bank_load_7,1018
lti_index,bench_hotbank_cycles_per_block,558
lti_index,bench_literals_cycles_per_block,500
lti_index,bench_ratio3_cycles_per_block,577
lti_index,bench_ratio3_link_busy_cycles_per_block,99
lti_index,cell_area_um2,13860.7
lti_index,core_area_um2,40742.4
lti_index,die_area_um2,41407.2
lti_index,excepted_endpoints,0
lti_index,exceptions,2
lti_index,hold_slack_ns,0.004809
lti_index,period_ns,0.943
lti_index,power_mw,113.012
lti_index,setup_slack_ns,0.023858
lti_index,synth_cells,97440
lti_index,timed_endpoints,64410
lti_index,wire_length_um,742315
lti_lane,bench_bank_rate_milli,298
lti_lane,bench_cycles_per_block,559
lti_lane,bench_dropped_postings,0
lti_lane,bench_hotbank_bank_load_0,1199
lti_lane,bench_hotbank_bank_load_1,1143
lti_lane,bench_hotbank_bank_load_2,1191
lti_lane,bench_hotbank_bank_load_3,1192
lti_lane,bench_hotbank_bank_load_4,1032
lti_lane,bench_hotbank_bank_load_5,972
lti_lane,bench_hotbank_bank_load_6,1006
lti_lane,bench_hotbank_bank_load_7,1018
lti_lane,bench_hotbank_cycles_per_block,558
lti_lane,bench_literals_cycles_per_block,500
lti_lane,bench_ratio3_cycles_per_block,577
lti_lane,bench_ratio3_link_busy_cycles_per_block,99
lti_lane,cell_area_um2,13301.8
lti_lane,core_area_um2,25978.6
lti_lane,die_area_um2,26337.6
lti_lane,excepted_endpoints,0
lti_lane,exceptions,2
lti_lane,hold_slack_ns,0.005508
lti_lane,period_ns,0.943
lti_lane,power_mw,63.4486
lti_lane,setup_slack_ns,0.021066
lti_lane,synth_cells,100718
lti_lane,timed_endpoints,47826
lti_lane,wire_length_um,679908
lti_top,bench_bank_rate_milli,298
lti_top,bench_cycles_per_block,559
lti_top,bench_dropped_postings,0
lti_top,bench_hotbank_bank_load_0,1199
lti_top,bench_hotbank_bank_load_1,1143
lti_top,bench_hotbank_bank_load_2,1191
lti_top,bench_hotbank_bank_load_3,1192
lti_top,bench_hotbank_bank_load_4,1032
lti_top,bench_hotbank_bank_load_5,972
lti_top,bench_hotbank_bank_load_6,1006
lti_top,bench_hotbank_bank_load_7,1018
lti_top,bench_hotbank_cycles_per_block,558
lti_top,bench_literals_cycles_per_block,500
lti_top,bench_ratio3_cycles_per_block,577
lti_top,bench_ratio3_link_busy_cycles_per_block,99
lti_top,cell_area_um2,4923.21
lti_top,core_area_um2,183637
lti_top,die_area_um2,185545
lti_top,excepted_endpoints,1484
lti_top,exceptions,20
lti_top,hold_slack_ns,0.009104
lti_top,max_delays_ns,4.943
lti_top,period_ns,0.943
lti_top,power_mw,385.901
lti_top,setup_slack_ns,0.020687
lti_top,synth_cells,32686
lti_top,timed_endpoints,25082
lti_top,wire_length_um,414511
