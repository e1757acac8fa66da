name,figure,value
xfb,bench_cycles,6577
xfb,bench_latency_cycles,22
xfb,bench_tri1_cycles,12
xfb,bench_tri2_cycles,12
xfb,bench_tri4_cycles,24
xfb,bench_workload_from_ns,763.8
xfb,bench_workload_to_ns,5587.8
xfb_slice,bench_cycles,6577
xfb_slice,bench_latency_cycles,22
xfb_slice,bench_tri1_cycles,12
xfb_slice,bench_tri2_cycles,12
xfb_slice,bench_tri4_cycles,24
xfb_slice,bench_workload_from_ns,763.8
xfb_slice,bench_workload_to_ns,5587.8
