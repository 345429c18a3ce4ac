name,figure,value
rdu_part,bench_burst_dispatch_interval_cycles,1
rdu_part,bench_egress_cycles_per_codeword,256
rdu_part,bench_idle_dispatch_latency_cycles,8
rdu_part,bench_report_queue_drain_cycles_per_report,2
rdu_part,cell_area_um2,4511.53
rdu_part,core_area_um2,19060.7
rdu_part,die_area_um2,19179.7
rdu_part,excepted_endpoints,0
rdu_part,exceptions,2
rdu_part,hold_slack_ns,0.007221
rdu_part,period_ns,1.111
rdu_part,power_mw,30.6722
rdu_part,setup_slack_ns,0.05175
rdu_part,synth_cells,21068
rdu_part,timed_endpoints,27798
rdu_part,wire_length_um,232425
twill_rdu,bench_burst_dispatch_interval_cycles,1
twill_rdu,bench_egress_cycles_per_codeword,256
twill_rdu,bench_idle_dispatch_latency_cycles,8
twill_rdu,bench_report_queue_drain_cycles_per_report,2
twill_rdu,cell_area_um2,4152.54
twill_rdu,core_area_um2,195078
twill_rdu,die_area_um2,195586
twill_rdu,excepted_endpoints,4
twill_rdu,exceptions,4
twill_rdu,hold_slack_ns,0.004077
twill_rdu,max_delays_ns,1.111
twill_rdu,period_ns,1.111
twill_rdu,power_mw,258.476
twill_rdu,setup_slack_ns,0.087107
twill_rdu,synth_cells,12785
twill_rdu,timed_endpoints,27336
twill_rdu,wire_length_um,387503
