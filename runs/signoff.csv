name,figure,value
maturin_prs,bench_cycles_per_packet_128b,6
maturin_prs,bench_cycles_per_packet_64b,3
maturin_prs,bench_cycles_per_packet_mix_1_1_6,3.333
maturin_prs,bench_cycles_per_packet_mix_6_3_2,4
maturin_prs,bench_cycles_per_packet_mixed,4.5
maturin_prs,bench_latency_over_bound,-2
maturin_prs,cell_area_um2,10044.7
maturin_prs,core_area_um2,24508.4
maturin_prs,die_area_um2,25231.6
maturin_prs,excepted_endpoints,8
maturin_prs,exceptions,6
maturin_prs,hold_slack_ns,0.0045
maturin_prs,max_delays_ns,10.943
maturin_prs,period_ns,0.943
maturin_prs,power_mw,82.0444
maturin_prs,setup_slack_ns,0.047865
maturin_prs,synth_cells,51589
maturin_prs,timed_endpoints,48500
maturin_prs,wire_length_um,695067
maturin_prs_b0,bench_cycles_per_packet_128b,6
maturin_prs_b0,bench_cycles_per_packet_64b,3
maturin_prs_b0,bench_cycles_per_packet_mix_1_1_6,3.333
maturin_prs_b0,bench_cycles_per_packet_mix_6_3_2,4
maturin_prs_b0,bench_cycles_per_packet_mixed,4.5
maturin_prs_b0,bench_latency_over_bound,-2
maturin_prs_b0,cell_area_um2,10044.7
maturin_prs_b0,core_area_um2,24508.4
maturin_prs_b0,die_area_um2,25231.6
maturin_prs_b0,excepted_endpoints,8
maturin_prs_b0,exceptions,6
maturin_prs_b0,hold_slack_ns,0.004469
maturin_prs_b0,max_delays_ns,10.943
maturin_prs_b0,period_ns,0.943
maturin_prs_b0,power_mw,82.0477
maturin_prs_b0,setup_slack_ns,0.044324
maturin_prs_b0,synth_cells,51242
maturin_prs_b0,timed_endpoints,48502
maturin_prs_b0,wire_length_um,695627
maturin_prs_compact,bench_cycles_per_packet_128b,6
maturin_prs_compact,bench_cycles_per_packet_64b,3
maturin_prs_compact,bench_cycles_per_packet_mix_1_1_6,3.333
maturin_prs_compact,bench_cycles_per_packet_mix_6_3_2,4
maturin_prs_compact,bench_cycles_per_packet_mixed,4.5
maturin_prs_compact,bench_latency_over_bound,-2
maturin_prs_compact,cell_area_um2,9996.66
maturin_prs_compact,core_area_um2,20721.8
maturin_prs_compact,die_area_um2,21387.3
maturin_prs_compact,excepted_endpoints,8
maturin_prs_compact,exceptions,6
maturin_prs_compact,hold_slack_ns,0.009038
maturin_prs_compact,max_delays_ns,10.943
maturin_prs_compact,period_ns,0.943
maturin_prs_compact,power_mw,82.4584
maturin_prs_compact,setup_slack_ns,0.042298
maturin_prs_compact,synth_cells,51589
maturin_prs_compact,timed_endpoints,48460
maturin_prs_compact,wire_length_um,679761
maturin_prs_compact_b0,bench_cycles_per_packet_128b,6
maturin_prs_compact_b0,bench_cycles_per_packet_64b,3
maturin_prs_compact_b0,bench_cycles_per_packet_mix_1_1_6,3.333
maturin_prs_compact_b0,bench_cycles_per_packet_mix_6_3_2,4
maturin_prs_compact_b0,bench_cycles_per_packet_mixed,4.5
maturin_prs_compact_b0,bench_latency_over_bound,-2
maturin_prs_compact_b0,cell_area_um2,9996.66
maturin_prs_compact_b0,core_area_um2,20721.8
maturin_prs_compact_b0,die_area_um2,21387.3
maturin_prs_compact_b0,excepted_endpoints,8
maturin_prs_compact_b0,exceptions,6
maturin_prs_compact_b0,hold_slack_ns,0.008996
maturin_prs_compact_b0,max_delays_ns,10.943
maturin_prs_compact_b0,period_ns,0.943
maturin_prs_compact_b0,power_mw,82.4613
maturin_prs_compact_b0,setup_slack_ns,0.030787
maturin_prs_compact_b0,synth_cells,51242
maturin_prs_compact_b0,timed_endpoints,48462
maturin_prs_compact_b0,wire_length_um,680247
maturin_prs_lp,bench_cycles_per_packet_128b,6
maturin_prs_lp,bench_cycles_per_packet_64b,3
maturin_prs_lp,bench_cycles_per_packet_mix_1_1_6,3.333
maturin_prs_lp,bench_cycles_per_packet_mix_6_3_2,4
maturin_prs_lp,bench_cycles_per_packet_mixed,4.5
maturin_prs_lp,bench_latency_over_bound,-2
maturin_prs_lp,cell_area_um2,10155
maturin_prs_lp,core_area_um2,20721.8
maturin_prs_lp,die_area_um2,21387.3
maturin_prs_lp,excepted_endpoints,8
maturin_prs_lp,exceptions,6
maturin_prs_lp,hold_slack_ns,0.010141
maturin_prs_lp,max_delays_ns,10.943
maturin_prs_lp,period_ns,0.943
maturin_prs_lp,power_mw,70.7622
maturin_prs_lp,setup_slack_ns,0.124918
maturin_prs_lp,synth_cells,50829
maturin_prs_lp,timed_endpoints,48554
maturin_prs_lp,wire_length_um,649710
maturin_prs_lp_b0,bench_cycles_per_packet_128b,6
maturin_prs_lp_b0,bench_cycles_per_packet_64b,3
maturin_prs_lp_b0,bench_cycles_per_packet_mix_1_1_6,3.333
maturin_prs_lp_b0,bench_cycles_per_packet_mix_6_3_2,4
maturin_prs_lp_b0,bench_cycles_per_packet_mixed,4.5
maturin_prs_lp_b0,bench_latency_over_bound,-2
maturin_prs_lp_b0,cell_area_um2,10155
maturin_prs_lp_b0,core_area_um2,20721.8
maturin_prs_lp_b0,die_area_um2,21387.3
maturin_prs_lp_b0,excepted_endpoints,8
maturin_prs_lp_b0,exceptions,6
maturin_prs_lp_b0,hold_slack_ns,0.009909
maturin_prs_lp_b0,max_delays_ns,10.943
maturin_prs_lp_b0,period_ns,0.943
maturin_prs_lp_b0,power_mw,70.7654
maturin_prs_lp_b0,setup_slack_ns,0.124919
maturin_prs_lp_b0,synth_cells,50685
maturin_prs_lp_b0,timed_endpoints,48556
maturin_prs_lp_b0,wire_length_um,650317
