name,figure,value
gifu_tlb-base,bench_cycles,6321
gifu_tlb-base,bench_hit_latency_cycles,7
gifu_tlb-base,bench_multi_page_throughput_pct,100
gifu_tlb-base,bench_sustained_end_ns,6258
gifu_tlb-base,bench_sustained_start_ns,1218
gifu_tlb-base,bench_two_page_throughput_pct,100
gifu_tlb-base,cell_area_um2,13096.8
gifu_tlb-base,core_area_um2,37050
gifu_tlb-base,die_area_um2,39299.1
gifu_tlb-base,excepted_endpoints,312
gifu_tlb-base,exceptions,20
gifu_tlb-base,hold_slack_ns,0.010032
gifu_tlb-base,max_delays_ns,11.0667
gifu_tlb-base,period_ns,1.0667
gifu_tlb-base,power_mw,162.144
gifu_tlb-base,setup_slack_ns,0.093108
gifu_tlb-base,synth_cells,70239
gifu_tlb-base,timed_endpoints,75966
gifu_tlb-base,wire_length_um,781373
gifu_tlb-ras,bench_cycles,6321
gifu_tlb-ras,bench_hit_latency_cycles,7
gifu_tlb-ras,bench_multi_page_throughput_pct,100
gifu_tlb-ras,bench_sustained_end_ns,6258
gifu_tlb-ras,bench_sustained_start_ns,1218
gifu_tlb-ras,bench_two_page_throughput_pct,100
gifu_tlb-ras,cell_area_um2,13933.7
gifu_tlb-ras,core_area_um2,37050
gifu_tlb-ras,die_area_um2,39299.1
gifu_tlb-ras,excepted_endpoints,312
gifu_tlb-ras,exceptions,20
gifu_tlb-ras,hold_slack_ns,0.009958
gifu_tlb-ras,max_delays_ns,11.0667
gifu_tlb-ras,period_ns,1.0667
gifu_tlb-ras,power_mw,162.999
gifu_tlb-ras,setup_slack_ns,0.110212
gifu_tlb-ras,synth_cells,75674
gifu_tlb-ras,timed_endpoints,77216
gifu_tlb-ras,wire_length_um,809800
