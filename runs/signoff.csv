name,figure,value
xfb,bench_cycles,6577
xfb,bench_latency_cycles,22
xfb,bench_tri1_cycles,12
xfb,bench_tri2_cycles,12
xfb,bench_tri4_cycles,24
xfb,bench_workload_from_ns,763.8
xfb,bench_workload_to_ns,5587.8
xfb,cell_area_um2,5425.86
xfb,core_area_um2,94783.5
xfb,die_area_um2,95210.3
xfb,excepted_endpoints,3310
xfb,exceptions,18
xfb,hold_slack_ns,-0.011824
xfb,max_delays_ns,1
xfb,period_ns,1
xfb,power_mw,178.732
xfb,setup_slack_ns,-0.548311
xfb,synth_cells,27530
xfb,timed_endpoints,31437
xfb,wire_length_um,674455
xfb_slice,bench_cycles,7638
xfb_slice,bench_latency_cycles,24
xfb_slice,bench_tri1_cycles,12
xfb_slice,bench_tri2_cycles,12
xfb_slice,bench_tri2_views23_cycles,12
xfb_slice,bench_tri4_cycles,24
xfb_slice,bench_workload_from_ns,3672.8
xfb_slice,bench_workload_to_ns,6648.8
xfb_slice,bench_workload_window_beats,2976
xfb_slice,bench_workload_window_cycles,2976
xfb_slice,cell_area_um2,5580.86
xfb_slice,core_area_um2,14589.5
xfb_slice,die_area_um2,14871.1
xfb_slice,excepted_endpoints,0
xfb_slice,exceptions,4
xfb_slice,hold_slack_ns,-0.004076
xfb_slice,period_ns,1
xfb_slice,power_mw,27.7503
xfb_slice,setup_slack_ns,0.009295
xfb_slice,synth_cells,32877
xfb_slice,timed_endpoints,25272
xfb_slice,wire_length_um,433415
