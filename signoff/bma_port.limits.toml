# ==============================================================================
# bma_port.limits.toml : port partition limits from the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 136000                  # twice the planned 68,000 cells

[limits]
ir_drop_pct = 0.5               # partition share of the 3% rail limit

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_pf"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = ["clk_ph"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 0.709
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name           = ["clk_scan"]
modes          = ["func_full", "func_reduced", "scan_shift"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.24]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 62% utilization of the scan netlist's cell area at RTL freeze (13,704 um2)
[[goal]]
figure = "die_area_um2"
max    = 22800
