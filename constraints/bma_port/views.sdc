# ==============================================================================
# views.sdc : bma_port timing views for the top
# ==============================================================================

source constraints/bma_port/common.sdc

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# The views serve the top in all three modes, so every source runs through both
# clock muxes here, with no case analysis on scan_mode or rate_sel. At the port
# domain only one of clk_pf, clk_ph and clk_scan is ever live, and at the core
# domain only one of clk_core and clk_scan, so each set is exclusive.
set_clock_groups -physically_exclusive -group clk_pf -group clk_ph -group clk_scan
set_clock_groups -physically_exclusive -group clk_core -group clk_scan

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

# The views carry the derates of the mode files. The top's own derates reach
# a view's clock-to-output arcs but not its setup and hold checks, so a view
# written without them reads the channelizer inputs 20 to 42 ps optimistic.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
