# ==============================================================================
# bma_top.limits.toml : top level limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 70000                   # twice the planned 35,000 cells

[limits]
ir_drop_pct = 2.5               # top share of the 3% rail limit

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram7_64x256 = 5.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = ["clk_pf*"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = ["clk_ph*"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.24]

# ------------------------------------------------------------------------------
# Port budgets, as a share of the period of the delay's clock
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["ch*_data", "ch*_valid"]
modes     = ["func_full", "func_reduced", "scan_shift"]
input_pct = [0.0, 45.0]

[[timing.port]]
name       = ["sched_data", "sched_valid", "sched_ready", "est_data", "est_valid", "est_ready"]
modes      = ["func_full", "func_reduced", "scan_shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["ring_in", "ring_out"]
modes      = ["func_full", "func_reduced", "scan_shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["bus_in", "bus_out"]
modes      = ["func_full", "func_reduced", "scan_shift"]
input_pct  = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Throughput and latency of the estimator
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_round_cycles"
max    = 16384

[[goal]]
figure = "bench_estimate_latency_cycles"
max    = 300

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# the partition row at 62% utilization with its channels, and the top bands
[[goal]]
figure = "die_area_um2"
max    = 164000
