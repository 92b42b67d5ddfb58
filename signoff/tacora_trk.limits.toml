# Tacora-TRK sign-off limits, from the specification
kind  = "block"
kit   = "asap7"
cells = 100000                 # size ceiling from the estimate of 50,000 instances

[limits]
ir_drop_pct = 2                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7; M8 and M9 carry power

[power]
macro_mw.fakeregfile_128x64 = 3.0   # each SRAM at full activity

# Clocks, functional mode
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.0534]

[[timing.clock]]
name           = "clk_port"
modes          = ["func"]
period_ns      = 1.1765
uncertainty_ns = [0.008, 0.0353]

# Clock, scan shift mode
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports: drive and load
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 8

# Ingress descriptors and credit returns, west edge
[[timing.port]]
name     = "ing*_valid"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name     = "ing*_data*"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = "ing*_ready"
modes     = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name     = "crd_valid"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name     = "crd_data*"
modes    = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name      = "crd_ready"
modes     = ["func"]
output_ns = [0.0, 0.530]

# Member decisions, east edge
[[timing.port]]
name      = "dec*_valid"
modes     = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "dec*_data*"
modes     = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name     = "dec*_ready"
modes    = ["func"]
input_ns = [0.0, 0.470]

# AXI4-Lite configuration, south edge
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Throughput of the sustained workload, over 128 rows and over 64 rows:
# two descriptors per clk_port cycle, so ready never falls in the window
[[goal]]
figure = "bench_desc_per_kcycle"
min    = 2000

[[goal]]
figure = "bench_desc_per_kcycle_rows64"
min    = 2000

# Outline, fixed at RTL freeze: 172.8 x 172.8 um core at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 30500
max    = 30700
