name,figure,value
head_channel,bench_close_cycles,20
head_channel,bench_latency_cycles,16
head_channel,bench_slice_cycles,570
head_channel,bench_two_pass_cycles,1091
head_channel,cell_area_um2,453629
head_channel,core_area_um2,1.20018e+06
head_channel,die_area_um2,1.21783e+06
head_channel,excepted_endpoints,0
head_channel,exceptions,2
head_channel,hold_slack_ns,0.051288
head_channel,period_ns,8.333
head_channel,power_mw,24.3885
head_channel,setup_slack_ns,0.125159
head_channel,synth_cells,10539
head_channel,timed_endpoints,17530
head_channel,wire_length_um,1.41241e+06
warbler_rru,bench_close_cycles,20
warbler_rru,bench_forced_latency_cycles,16
warbler_rru,bench_forced_slice_cycles,541
warbler_rru,bench_latency_cycles,16
warbler_rru,bench_latency_cycles_e0,16
warbler_rru,bench_latency_cycles_e1,16
warbler_rru,bench_latency_cycles_e2,16
warbler_rru,bench_latency_cycles_e3,16
warbler_rru,bench_latency_cycles_e4,17
warbler_rru,bench_latency_cycles_e5,17
warbler_rru,bench_latency_cycles_e6,17
warbler_rru,bench_latency_cycles_e7,16
warbler_rru,bench_latency_cycles_e8,16
warbler_rru,bench_slice_cycles,570
warbler_rru,bench_two_pass_cycles,1091
warbler_rru,cell_area_um2,459132
warbler_rru,core_area_um2,6.19164e+06
warbler_rru,die_area_um2,6.23337e+06
warbler_rru,excepted_endpoints,6
warbler_rru,exceptions,4
warbler_rru,hold_slack_ns,0.035764
warbler_rru,max_delays_ns,8.333
warbler_rru,period_ns,8.333
warbler_rru,power_mw,113.274
warbler_rru,setup_slack_ns,0.312038
warbler_rru,synth_cells,19676
warbler_rru,timed_endpoints,13407
warbler_rru,wire_length_um,1.42419e+06
warbler_rru_first,bench_close_cycles,20
warbler_rru_first,bench_forced_latency_cycles,16
warbler_rru_first,bench_forced_slice_cycles,541
warbler_rru_first,bench_latency_cycles,16
warbler_rru_first,bench_latency_cycles_e0,16
warbler_rru_first,bench_latency_cycles_e1,16
warbler_rru_first,bench_latency_cycles_e2,16
warbler_rru_first,bench_latency_cycles_e3,16
warbler_rru_first,bench_latency_cycles_e4,17
warbler_rru_first,bench_latency_cycles_e5,17
warbler_rru_first,bench_latency_cycles_e6,17
warbler_rru_first,bench_latency_cycles_e7,16
warbler_rru_first,bench_latency_cycles_e8,16
warbler_rru_first,bench_slice_cycles,570
warbler_rru_first,bench_two_pass_cycles,1091
warbler_rru_first,cell_area_um2,445217
warbler_rru_first,core_area_um2,6.17106e+06
warbler_rru_first,die_area_um2,6.2127e+06
warbler_rru_first,excepted_endpoints,6
warbler_rru_first,exceptions,4
warbler_rru_first,hold_slack_ns,0.012397
warbler_rru_first,max_delays_ns,8.333
warbler_rru_first,period_ns,8.333
warbler_rru_first,power_mw,106.456
warbler_rru_first,setup_slack_ns,0.133965
warbler_rru_first,synth_cells,19557
warbler_rru_first,timed_endpoints,13291
warbler_rru_first,wire_length_um,1.39345e+06
warbler_rru_mask,bench_close_cycles,13
warbler_rru_mask,bench_forced_latency_cycles,25
warbler_rru_mask,bench_forced_slice_cycles,540
warbler_rru_mask,bench_latency_cycles,17
warbler_rru_mask,bench_slice_cycles,571
warbler_rru_mask,bench_two_pass_cycles,1091
warbler_rru_mask,cell_area_um2,443427
warbler_rru_mask,core_area_um2,6.17106e+06
warbler_rru_mask,die_area_um2,6.2127e+06
warbler_rru_mask,excepted_endpoints,6
warbler_rru_mask,exceptions,4
warbler_rru_mask,hold_slack_ns,0.012216
warbler_rru_mask,max_delays_ns,8.333
warbler_rru_mask,period_ns,8.333
warbler_rru_mask,power_mw,106.43
warbler_rru_mask,setup_slack_ns,0.157762
warbler_rru_mask,synth_cells,19215
warbler_rru_mask,timed_endpoints,13249
warbler_rru_mask,wire_length_um,1.38256e+06
