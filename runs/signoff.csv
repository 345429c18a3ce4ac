name,figure,value
rdu_part,bench_burst_dispatch_interval_cycles,1
rdu_part,bench_egress_cycles_per_codeword,256
rdu_part,bench_idle_dispatch_latency_cycles,8
rdu_part,bench_report_queue_drain_cycles_per_report,2
rdu_part,cell_area_um2,4346.69
rdu_part,core_area_um2,19060.7
rdu_part,die_area_um2,19179.7
rdu_part,excepted_endpoints,0
rdu_part,exceptions,1
rdu_part,hold_slack_ns,0.004079
rdu_part,logic_power_mw,5.51203
rdu_part,period_ns,1.111
rdu_part,power_mw,30.4437
rdu_part,setup_slack_ns,0.06038
rdu_part,synth_cells,21198
rdu_part,timed_endpoints,34346
rdu_part,wire_length_um,233511
rdu_part-eco,bench_burst_dispatch_interval_cycles,1
rdu_part-eco,bench_egress_cycles_per_codeword,256
rdu_part-eco,bench_idle_dispatch_latency_cycles,8
rdu_part-eco,bench_report_queue_drain_cycles_per_report,2
rdu_part-eco,cell_area_um2,4348.85
rdu_part-eco,core_area_um2,19060.7
rdu_part-eco,die_area_um2,19179.7
rdu_part-eco,excepted_endpoints,0
rdu_part-eco,exceptions,1
rdu_part-eco,hold_slack_ns,0.010015
rdu_part-eco,logic_power_mw,5.75027
rdu_part-eco,period_ns,1.111
rdu_part-eco,power_mw,30.6821
rdu_part-eco,setup_slack_ns,0.041777
rdu_part-eco,synth_cells,21053
rdu_part-eco,timed_endpoints,34339
rdu_part-eco,wire_length_um,247768
rdu_part-eco12,bench_burst_dispatch_interval_cycles,1
rdu_part-eco12,bench_egress_cycles_per_codeword,256
rdu_part-eco12,bench_idle_dispatch_latency_cycles,8
rdu_part-eco12,bench_report_queue_drain_cycles_per_report,2
rdu_part-eco12,cell_area_um2,4452.24
rdu_part-eco12,core_area_um2,19060.7
rdu_part-eco12,die_area_um2,19179.7
rdu_part-eco12,excepted_endpoints,0
rdu_part-eco12,exceptions,1
rdu_part-eco12,hold_slack_ns,0.010029
rdu_part-eco12,logic_power_mw,5.75157
rdu_part-eco12,period_ns,1.111
rdu_part-eco12,power_mw,30.6834
rdu_part-eco12,setup_slack_ns,0.041561
rdu_part-eco12,synth_cells,21030
rdu_part-eco12,timed_endpoints,34339
rdu_part-eco12,wire_length_um,249049
rdu_part-eco13,bench_burst_dispatch_interval_cycles,1
rdu_part-eco13,bench_egress_cycles_per_codeword,256
rdu_part-eco13,bench_idle_dispatch_latency_cycles,8
rdu_part-eco13,bench_report_queue_drain_cycles_per_report,2
rdu_part-eco13,cell_area_um2,4452.24
rdu_part-eco13,core_area_um2,19060.7
rdu_part-eco13,die_area_um2,19179.7
rdu_part-eco13,excepted_endpoints,0
rdu_part-eco13,exceptions,1
rdu_part-eco13,hold_slack_ns,0.010029
rdu_part-eco13,logic_power_mw,5.75157
rdu_part-eco13,period_ns,1.111
rdu_part-eco13,power_mw,30.6834
rdu_part-eco13,setup_slack_ns,0.041561
rdu_part-eco13,synth_cells,21030
rdu_part-eco13,timed_endpoints,34339
rdu_part-eco13,wire_length_um,249049
twill_rdu,bench_burst_dispatch_interval_cycles,1
twill_rdu,bench_egress_cycles_per_codeword,256
twill_rdu,bench_idle_dispatch_latency_cycles,8
twill_rdu,bench_report_queue_drain_cycles_per_report,2
twill_rdu,cell_area_um2,4017.15
twill_rdu,core_area_um2,195078
twill_rdu,die_area_um2,195586
twill_rdu,excepted_endpoints,4
twill_rdu,exceptions,3
twill_rdu,hold_slack_ns,0.013818
twill_rdu,max_delays_ns,1.111
twill_rdu,period_ns,1.111
twill_rdu,power_mw,126.516
twill_rdu,setup_slack_ns,0.079933
twill_rdu,synth_cells,12647
twill_rdu,timed_endpoints,32604
twill_rdu,wire_length_um,393054
twill_rdu-eco,bench_burst_dispatch_interval_cycles,1
twill_rdu-eco,bench_egress_cycles_per_codeword,256
twill_rdu-eco,bench_idle_dispatch_latency_cycles,8
twill_rdu-eco,bench_report_queue_drain_cycles_per_report,2
twill_rdu-eco,cell_area_um2,4019.37
twill_rdu-eco,core_area_um2,195078
twill_rdu-eco,die_area_um2,195586
twill_rdu-eco,excepted_endpoints,4
twill_rdu-eco,exceptions,3
twill_rdu-eco,hold_slack_ns,0.007942
twill_rdu-eco,max_delays_ns,1.111
twill_rdu-eco,period_ns,1.111
twill_rdu-eco,power_mw,126.592
twill_rdu-eco,setup_slack_ns,0.045002
twill_rdu-eco,synth_cells,12785
twill_rdu-eco,timed_endpoints,32600
twill_rdu-eco,wire_length_um,392147
twill_rdu-eco12,bench_burst_dispatch_interval_cycles,1
twill_rdu-eco12,bench_egress_cycles_per_codeword,256
twill_rdu-eco12,bench_idle_dispatch_latency_cycles,8
twill_rdu-eco12,bench_report_queue_drain_cycles_per_report,2
twill_rdu-eco12,cell_area_um2,4080.96
twill_rdu-eco12,core_area_um2,195078
twill_rdu-eco12,die_area_um2,195586
twill_rdu-eco12,excepted_endpoints,4
twill_rdu-eco12,exceptions,3
twill_rdu-eco12,hold_slack_ns,0.007941
twill_rdu-eco12,max_delays_ns,1.111
twill_rdu-eco12,period_ns,1.111
twill_rdu-eco12,power_mw,126.592
twill_rdu-eco12,setup_slack_ns,0.044854
twill_rdu-eco12,synth_cells,12785
twill_rdu-eco12,timed_endpoints,32600
twill_rdu-eco12,wire_length_um,392402
twill_rdu-eco13,bench_burst_dispatch_interval_cycles,1
twill_rdu-eco13,bench_egress_cycles_per_codeword,256
twill_rdu-eco13,bench_idle_dispatch_latency_cycles,8
twill_rdu-eco13,bench_report_queue_drain_cycles_per_report,2
twill_rdu-eco13,cell_area_um2,4080.96
twill_rdu-eco13,core_area_um2,195078
twill_rdu-eco13,die_area_um2,195586
twill_rdu-eco13,excepted_endpoints,4
twill_rdu-eco13,exceptions,3
twill_rdu-eco13,hold_slack_ns,0.007941
twill_rdu-eco13,max_delays_ns,1.111
twill_rdu-eco13,period_ns,1.111
twill_rdu-eco13,power_mw,126.592
twill_rdu-eco13,setup_slack_ns,0.044854
twill_rdu-eco13,synth_cells,12785
twill_rdu-eco13,timed_endpoints,32600
twill_rdu-eco13,wire_length_um,392402
