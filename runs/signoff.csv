name,figure,value
tacora_trk,bench_desc_per_kcycle,2000
tacora_trk,bench_desc_per_kcycle_rows64,2000
tacora_trk,bench_idle_end_ns,18805
tacora_trk,bench_idle_start_ns,16453
tacora_trk,bench_workload_end_ns,16325
tacora_trk,bench_workload_start_ns,4565
tacora_trk,synth_cells,109357
