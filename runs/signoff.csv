name,figure,value
vxu_slice,bench_bus_busy_per_32,31
vxu_slice,bench_mbist_cycles,723
vxu_slice,bench_ops_per_kcycle,1000
vxu_slice,bench_steady_end_ns,741.403
vxu_slice,bench_steady_start_ns,195.611
vxu_slice,cell_area_um2,2888.01
vxu_slice,core_area_um2,7646.29
vxu_slice,die_area_um2,7684.81
vxu_slice,excepted_endpoints,2314
vxu_slice,exceptions,5
vxu_slice,hold_slack_ns,-0.013756
vxu_slice,max_delays_ns,10
vxu_slice,period_ns,1.06667
vxu_slice,power_mw,50.8567
vxu_slice,setup_slack_ns,0.091054
vxu_slice,synth_cells,19333
vxu_slice,timed_endpoints,18921
vxu_slice,wire_length_um,124169
