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
