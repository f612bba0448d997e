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
