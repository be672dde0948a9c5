name,figure,value
mau_hub,bench_ring_write_cycles,5
mau_hub,bench_stale_return_cycles,4
mau_hub,bench_throughput_mpps,1000
mau_hub,bench_workload_from_ns,9840.5
mau_hub,bench_workload_to_ns,12511.5
mau_hub,cell_area_um2,8787.91
mau_hub,core_area_um2,16576.9
mau_hub,die_area_um2,17139.5
mau_hub,excepted_endpoints,5828
mau_hub,exceptions,10
mau_hub,hold_slack_ns,0.000318
mau_hub,max_delays_ns,1
mau_hub,period_ns,1
mau_hub,power_mw,23.6757
mau_hub,setup_slack_ns,0.002823
mau_hub,synth_cells,37930
mau_hub,timed_endpoints,48304
mau_hub,wire_length_um,580187
mau_stage,bench_ring_write_cycles,5
mau_stage,bench_stale_return_cycles,4
mau_stage,bench_throughput_mpps,1000
mau_stage,bench_workload_from_ns,9840.5
mau_stage,bench_workload_to_ns,12511.5
mau_stage,cell_area_um2,6182.47
mau_stage,core_area_um2,12317.2
mau_stage,die_area_um2,12802.4
mau_stage,excepted_endpoints,4284
mau_stage,exceptions,10
mau_stage,hold_slack_ns,0.004645
mau_stage,max_delays_ns,1
mau_stage,period_ns,1
mau_stage,power_mw,40.037
mau_stage,setup_slack_ns,0.004439
mau_stage,synth_cells,33321
mau_stage,timed_endpoints,34282
mau_stage,wire_length_um,442974
mau_top,bench_ring_write_cycles,5
mau_top,bench_stale_return_cycles,4
mau_top,bench_throughput_mpps,1000
mau_top,bench_workload_from_ns,9840.5
mau_top,bench_workload_to_ns,12511.5
mau_top,cell_area_um2,1062.08
mau_top,core_area_um2,152285
mau_top,die_area_um2,154079
mau_top,excepted_endpoints,412
mau_top,exceptions,10
mau_top,hold_slack_ns,0.017958
mau_top,max_delays_ns,1
mau_top,period_ns,1
mau_top,power_mw,188.085
mau_top,setup_slack_ns,0.010027
mau_top,synth_cells,1788
mau_top,timed_endpoints,12564
mau_top,wire_length_um,344845
