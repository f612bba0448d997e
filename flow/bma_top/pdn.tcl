# ==============================================================================
# pdn.tcl : top rails, M5 straps, SRAM grids and the M8/M9 mesh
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
# Standard-cell grid and mesh
# ------------------------------------------------------------------------------

# M6 and M7 stay free of straps for the bus and the vertical top routes, so
# the mesh joins M5 through via stacks. The cut pitches keep the stacked V6
# and the V8 arrays at the kit's spacing, which pdngen's defaults break.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.512
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 20.000 -offset 4.000
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 20.000 -offset 4.000
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supplies are M4 bars. M5 straps cross them, and the mesh reaches
# those straps through the same via stacks as in the cell area.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_.*} \
  -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.700
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Partition grids
# ------------------------------------------------------------------------------

# A partition's supply pins are its own M5 straps, which the mesh meets
# directly above.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {bma_port} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# Every cell, SRAM and partition must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
