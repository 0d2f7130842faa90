name,figure,value
jericho_scl,bench_cycles_per_pixel,4
jericho_scl,cell_area_um2,11351.7
jericho_scl,core_area_um2,61636.3
jericho_scl,die_area_um2,62726.4
jericho_scl,excepted_endpoints,2436
jericho_scl,exceptions,18
jericho_scl,hold_slack_ns,0.017802
jericho_scl,max_delays_ns,6
jericho_scl,period_ns,1
jericho_scl,power_mw,52.6982
jericho_scl,setup_slack_ns,0.030091
jericho_scl,synth_cells,60432
jericho_scl,timed_endpoints,58508
jericho_scl,wire_length_um,627215
jericho_scl_1100,bench_cycles_per_pixel,4
jericho_scl_1100,cell_area_um2,11546.5
jericho_scl_1100,core_area_um2,61636.3
jericho_scl_1100,die_area_um2,62726.4
jericho_scl_1100,excepted_endpoints,2468
jericho_scl_1100,exceptions,18
jericho_scl_1100,hold_slack_ns,0.017888
jericho_scl_1100,max_delays_ns,5.909
jericho_scl_1100,period_ns,0.909
jericho_scl_1100,power_mw,58.7525
jericho_scl_1100,setup_slack_ns,0.037566
jericho_scl_1100,synth_cells,61482
jericho_scl_1100,timed_endpoints,58632
jericho_scl_1100,wire_length_um,626182
jericho_scl_8bank,bench_cycles_per_pixel,4
jericho_scl_8bank,cell_area_um2,11570.7
jericho_scl_8bank,core_area_um2,66725.5
jericho_scl_8bank,die_area_um2,67858.6
jericho_scl_8bank,excepted_endpoints,2468
jericho_scl_8bank,exceptions,18
jericho_scl_8bank,hold_slack_ns,0.012459
jericho_scl_8bank,max_delays_ns,6
jericho_scl_8bank,period_ns,1
jericho_scl_8bank,power_mw,39.9882
jericho_scl_8bank,setup_slack_ns,0.03542
jericho_scl_8bank,synth_cells,62258
jericho_scl_8bank,timed_endpoints,59983
jericho_scl_8bank,wire_length_um,691026
jericho_scl_blend,bench_cycles_per_pixel,4
jericho_scl_blend,cell_area_um2,11399.3
jericho_scl_blend,core_area_um2,61636.3
jericho_scl_blend,die_area_um2,62726.4
jericho_scl_blend,excepted_endpoints,2468
jericho_scl_blend,exceptions,18
jericho_scl_blend,hold_slack_ns,0.01706
jericho_scl_blend,max_delays_ns,6
jericho_scl_blend,period_ns,1
jericho_scl_blend,power_mw,52.8198
jericho_scl_blend,setup_slack_ns,0.028164
jericho_scl_blend,synth_cells,60746
jericho_scl_blend,timed_endpoints,58632
jericho_scl_blend,wire_length_um,637190
jericho_scl_fix,bench_cycles_per_pixel,4
jericho_scl_fix,cell_area_um2,11252.5
jericho_scl_fix,core_area_um2,61636.3
jericho_scl_fix,die_area_um2,62726.4
jericho_scl_fix,excepted_endpoints,2468
jericho_scl_fix,exceptions,18
jericho_scl_fix,hold_slack_ns,0.014743
jericho_scl_fix,max_delays_ns,6
jericho_scl_fix,period_ns,1
jericho_scl_fix,power_mw,38.4356
jericho_scl_fix,setup_slack_ns,0.066073
jericho_scl_fix,synth_cells,60666
jericho_scl_fix,timed_endpoints,58671
jericho_scl_fix,wire_length_um,632871
jericho_scl_lp,bench_cycles_per_pixel,4
jericho_scl_lp,cell_area_um2,11265.4
jericho_scl_lp,core_area_um2,61636.3
jericho_scl_lp,die_area_um2,62726.4
jericho_scl_lp,excepted_endpoints,2468
jericho_scl_lp,exceptions,18
jericho_scl_lp,hold_slack_ns,0.012678
jericho_scl_lp,max_delays_ns,6
jericho_scl_lp,period_ns,1
jericho_scl_lp,power_mw,38.597
jericho_scl_lp,setup_slack_ns,0.05767
jericho_scl_lp,synth_cells,60782
jericho_scl_lp,timed_endpoints,58650
jericho_scl_lp,wire_length_um,634866
jericho_scl_revision,bench_cycles_per_pixel,4
jericho_scl_revision,cell_area_um2,11265.4
jericho_scl_revision,core_area_um2,61636.3
jericho_scl_revision,die_area_um2,62726.4
jericho_scl_revision,excepted_endpoints,2468
jericho_scl_revision,exceptions,18
jericho_scl_revision,hold_slack_ns,0.012678
jericho_scl_revision,max_delays_ns,6
jericho_scl_revision,period_ns,1
jericho_scl_revision,power_mw,38.5748
jericho_scl_revision,setup_slack_ns,0.05767
jericho_scl_revision,synth_cells,60709
jericho_scl_revision,timed_endpoints,58650
jericho_scl_revision,wire_length_um,635097
