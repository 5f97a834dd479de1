name,figure,value
fec_slice,bench_frame_cycles,67
fec_slice,bench_latency_cycles,280
fec_slice,cell_area_um2,11649
fec_slice,core_area_um2,27919.8
fec_slice,die_area_um2,28689.8
fec_slice,excepted_endpoints,55289
fec_slice,exceptions,7
fec_slice,hold_slack_ns,0.010481
fec_slice,max_delays_ns,11
fec_slice,period_ns,1
fec_slice,power_mw,87.2863
fec_slice,setup_slack_ns,0.016726
fec_slice,synth_cells,62415
fec_slice,timed_endpoints,89559
fec_slice,wire_length_um,434989
fec_slice_counter_clear,bench_frame_cycles,67
fec_slice_counter_clear,bench_latency_cycles,280
fec_slice_counter_clear,cell_area_um2,11707
fec_slice_counter_clear,core_area_um2,27919.8
fec_slice_counter_clear,die_area_um2,28689.8
fec_slice_counter_clear,excepted_endpoints,260
fec_slice_counter_clear,exceptions,6
fec_slice_counter_clear,hold_slack_ns,0.007403
fec_slice_counter_clear,max_delays_ns,1
fec_slice_counter_clear,period_ns,1
fec_slice_counter_clear,power_mw,86.948
fec_slice_counter_clear,setup_slack_ns,0.025145
fec_slice_counter_clear,synth_cells,62415
fec_slice_counter_clear,timed_endpoints,71126
fec_slice_counter_clear,wire_length_um,442026
