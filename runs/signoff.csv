name,figure,value
vxu_slice,bench_bus_busy_per_32,31
vxu_slice,bench_mbist_cycles,723
vxu_slice,bench_ops_per_kcycle,1000
vxu_slice,bench_steady_end_ns,741.403
vxu_slice,bench_steady_start_ns,195.611
vxu_slice,cell_area_um2,2875.82
vxu_slice,core_area_um2,7646.29
vxu_slice,die_area_um2,7684.81
vxu_slice,excepted_endpoints,2314
vxu_slice,exceptions,5
vxu_slice,hold_slack_ns,0.008359
vxu_slice,max_delays_ns,10
vxu_slice,period_ns,1.06667
vxu_slice,power_mw,50.8605
vxu_slice,setup_slack_ns,0.107573
vxu_slice,synth_cells,19333
vxu_slice,timed_endpoints,18925
vxu_slice,wire_length_um,125439
vxu_top,bench_bus_busy_per_32,31
vxu_top,bench_idle_end_ns,2455
vxu_top,bench_idle_start_ns,323.531
vxu_top,bench_mbist_cycles,723
vxu_top,bench_ops_per_kcycle,1000
vxu_top,bench_partial_end_ns,1443.9
vxu_top,bench_partial_start_ns,155.103
vxu_top,bench_steady_end_ns,741.403
vxu_top,bench_steady_start_ns,195.611
vxu_top,cell_area_um2,3262.04
vxu_top,core_area_um2,40449.8
vxu_top,die_area_um2,40580.8
vxu_top,excepted_endpoints,10477
vxu_top,exceptions,15
vxu_top,hold_slack_ns,0.001635
vxu_top,max_delays_ns,13.2
vxu_top,period_ns,1.06667
vxu_top,power_mw,256.48
vxu_top,setup_slack_ns,0.004779
vxu_top,synth_cells,17801
vxu_top,timed_endpoints,34648
vxu_top,wire_length_um,252049
vxu_top_snapshot,bench_bus_busy_per_32,31
vxu_top_snapshot,bench_idle_end_ns,2455
vxu_top_snapshot,bench_idle_start_ns,323.531
vxu_top_snapshot,bench_mbist_cycles,723
vxu_top_snapshot,bench_ops_per_kcycle,1000
vxu_top_snapshot,bench_partial_end_ns,1443.9
vxu_top_snapshot,bench_partial_start_ns,155.103
vxu_top_snapshot,bench_steady_end_ns,741.403
vxu_top_snapshot,bench_steady_start_ns,195.611
vxu_top_snapshot,cell_area_um2,3242.72
vxu_top_snapshot,core_area_um2,40449.8
vxu_top_snapshot,die_area_um2,40580.8
vxu_top_snapshot,excepted_endpoints,10477
vxu_top_snapshot,exceptions,15
vxu_top_snapshot,hold_slack_ns,0.003007
vxu_top_snapshot,max_delays_ns,13.2
vxu_top_snapshot,period_ns,1.06667
vxu_top_snapshot,power_mw,256.373
vxu_top_snapshot,setup_slack_ns,0.00594
vxu_top_snapshot,synth_cells,17427
vxu_top_snapshot,timed_endpoints,34644
vxu_top_snapshot,wire_length_um,255935
