name,figure,value
tacora_trk,bench_desc_per_kcycle,2000
tacora_trk,bench_desc_per_kcycle_rows64,2000
tacora_trk,bench_idle_end_ns,18805
tacora_trk,bench_idle_start_ns,16453
tacora_trk,bench_workload_end_ns,16325
tacora_trk,bench_workload_start_ns,4565
tacora_trk,cell_area_um2,19652.2
tacora_trk,core_area_um2,29869.2
tacora_trk,die_area_um2,30620.4
tacora_trk,excepted_endpoints,2230
tacora_trk,exceptions,18
tacora_trk,hold_slack_ns,0.001402
tacora_trk,max_delays_ns,0.8888
tacora_trk,period_ns,0.8888
tacora_trk,power_mw,90.4195
tacora_trk,setup_slack_ns,0.005393
tacora_trk,synth_cells,109357
tacora_trk,timed_endpoints,89008
tacora_trk,wire_length_um,924324
