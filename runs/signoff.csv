name,figure,value
archerfish,bench_hit_hclk,7
archerfish,bench_mbist_cycles,5296
archerfish,bench_mbist_end_ns,111564
archerfish,bench_mbist_start_ns,68244.4
archerfish,bench_page_cycles,6236
archerfish,cell_area_um2,971760
archerfish,core_area_um2,4.35373e+06
archerfish,die_area_um2,7.90914e+06
archerfish,excepted_endpoints,7990
archerfish,exceptions,45
archerfish,hold_slack_ns,0.053928
archerfish,ir_drop_125_pct,0.642917
archerfish,max_delays_ns,93.896
archerfish,multicycles,6
archerfish,period_ns,8.474
archerfish,power_mw,167.595
archerfish,setup_slack_ns,0.099742
archerfish,synth_cells,42926
archerfish,timed_endpoints,79023
archerfish,wire_length_um,4.75019e+06
archerfish_rel12,bench_hit_hclk,7
archerfish_rel12,bench_mbist_cycles,5296
archerfish_rel12,bench_mbist_end_ns,111564
archerfish_rel12,bench_mbist_start_ns,68244.4
archerfish_rel12,bench_page_cycles,6236
archerfish_rel12,cell_area_um2,977671
archerfish_rel12,core_area_um2,4.35373e+06
archerfish_rel12,die_area_um2,7.90914e+06
archerfish_rel12,excepted_endpoints,8238
archerfish_rel12,exceptions,46
archerfish_rel12,hold_slack_ns,0.058316
archerfish_rel12,ir_drop_125_pct,0.636562
archerfish_rel12,max_delays_ns,93.896
archerfish_rel12,multicycles,9
archerfish_rel12,period_ns,8.474
archerfish_rel12,power_mw,168.512
archerfish_rel12,setup_slack_ns,-3.65495
archerfish_rel12,synth_cells,42774
archerfish_rel12,timed_endpoints,86841
archerfish_rel12,wire_length_um,4.69684e+06
