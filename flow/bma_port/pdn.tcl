# ==============================================================================
# pdn.tcl : partition rails and M5 supply straps
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_floorplan

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

# The M5 straps are the partition's supply pins. The top reaches them from
# its M8 mesh, so they run the full core height on a pitch that the top's
# via stacks can find.
# The top feeds each strap only where an M8 strap crosses it, every 10 um.
# The straps therefore lie at half the top's 5.4 um pitch, which halves the
# current along each strap and the rail run between straps.
define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 1.512
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}

pdngen

# Every cell, SRAM and partition must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
