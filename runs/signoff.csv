name,figure,value
tss_slice,bench_doorbell_latency_cycles,8
tss_slice,bench_doorbells_per_kcycle,1000
tss_slice,bench_slice_ingress_min_per_kcycle,1000
tss_slice,cell_area_um2,5241.28
tss_slice,core_area_um2,30317.1
tss_slice,die_area_um2,30583
tss_slice,excepted_endpoints,0
tss_slice,exceptions,2
tss_slice,hold_slack_ns,0.009278
tss_slice,period_ns,1.06667
tss_slice,power_mw,72.0409
tss_slice,setup_slack_ns,0.067185
tss_slice,synth_cells,24022
tss_slice,timed_endpoints,37036
tss_slice,wire_length_um,464089
tss_slice_g1000,bench_doorbell_latency_cycles,8
tss_slice_g1000,bench_doorbells_per_kcycle,1000
tss_slice_g1000,bench_slice_ingress_min_per_kcycle,1000
tss_slice_g1000,cell_area_um2,5386.11
tss_slice_g1000,core_area_um2,30317.1
tss_slice_g1000,die_area_um2,30583
tss_slice_g1000,excepted_endpoints,0
tss_slice_g1000,exceptions,2
tss_slice_g1000,hold_slack_ns,0.002988
tss_slice_g1000,period_ns,1
tss_slice_g1000,power_mw,74.5409
tss_slice_g1000,setup_slack_ns,0.018908
tss_slice_g1000,synth_cells,24490
tss_slice_g1000,timed_endpoints,37036
tss_slice_g1000,wire_length_um,501696
tss_top,bench_doorbell_latency_cycles,8
tss_top,bench_doorbells_per_kcycle,1000
tss_top,bench_slice_ingress_min_per_kcycle,1000
tss_top,cell_area_um2,6531.62
tss_top,core_area_um2,29234.6
tss_top,die_area_um2,161915
tss_top,excepted_endpoints,16
tss_top,exceptions,18
tss_top,hold_slack_ns,0.014256
tss_top,max_delays_ns,1
tss_top,period_ns,1.06667
tss_top,power_mw,317.772
tss_top,setup_slack_ns,0.014935
tss_top,synth_cells,35105
tss_top,timed_endpoints,72233
tss_top,wire_length_um,533205
tss_top_g1000,bench_doorbell_latency_cycles,8
tss_top_g1000,bench_doorbells_per_kcycle,1000
tss_top_g1000,bench_slice_ingress_min_per_kcycle,1000
tss_top_g1000,cell_area_um2,6611.18
tss_top_g1000,core_area_um2,29234.6
tss_top_g1000,die_area_um2,161915
tss_top_g1000,excepted_endpoints,16
tss_top_g1000,exceptions,18
tss_top_g1000,hold_slack_ns,0.012082
tss_top_g1000,max_delays_ns,1
tss_top_g1000,period_ns,1
tss_top_g1000,power_mw,330.06
tss_top_g1000,setup_slack_ns,0.056711
tss_top_g1000,synth_cells,35103
tss_top_g1000,timed_endpoints,72233
tss_top_g1000,wire_length_um,537660
