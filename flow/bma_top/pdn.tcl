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
# Mesh geometry
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]

set mesh_pitch  20.000
set mesh_offset  4.000

# North end of the partition row
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bma_port"} {
    set partition_top [expr {max($partition_top, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
if {$partition_top == 0.0} {
  error "pdn: no bma_port instance found"
}

# The buffer and estimator bands draw about 3.9 W/mm2, and with one M8 pair
# every 20 um the SRAM current ran up to 18 um along the 0.12 um M5 straps.
# A second set of M8 pairs, halfway between the first, cuts that run to
# about 5 um. It starts one pitch below the partitions' north edge, because
# the north ends of the bus strips lie 35 um from the last VSS bump column.
set first_pair [expr {$partition_top - $mesh_pitch - $core_y}]
set dense_offset [expr {$mesh_offset + $mesh_pitch / 2.0 \
  + $mesh_pitch * ceil(($first_pair - $mesh_offset - $mesh_pitch / 2.0) / $mesh_pitch)}]
puts "pdn: second M8 pairs from [format %.3f [expr {$core_y + $dense_offset}]] um"

# ------------------------------------------------------------------------------
# Standard-cell grid and mesh
# ------------------------------------------------------------------------------

# M6 and M7 stay free of straps for the bus and the vertical top routes, so
# the mesh joins M5 through via stacks. The cut pitches keep the stacked V6
# and the V8 arrays at the kit's spacing, which pdngen's defaults break.
# Each M5 to M8 stack is held to 8 rows of cuts, because M6 may be at most
# 0.64 um wide across its direction and 8 rows at 0.078 um make a 0.600 um
# pad (10 rows made 0.756 um). The limit also keeps the V6 and V7 arrays of a
# stack the same size. Over a full M8 crossing the grid tool otherwise fits
# one V7 row more than V6 rows, and the end cuts lose their M7 enclosure.
# M9 runs at half the M8 pitch, which keeps every bump column on a strap of
# its own net. Its 1.0 um spacing is the least the kit allows straps of
# full die height.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.512
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch $mesh_pitch -offset $dense_offset
add_pdn_stripe -grid top -layer M9 -width 2.200 -spacing 1.000 -pitch [expr {$mesh_pitch / 2.0}] -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supplies are M4 bars. M5 straps of 0.216 um, the next width the
# kit allows above 0.12 um, cross them, and the mesh reaches those straps
# through the same via stacks as in the cell area.
# The halo is half of the 1.08 um row cut, so the top M5 straps still cross
# the last rail beside each SRAM. With the full 1.08 um they stopped on it and
# left that rail fed from its ends alone.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_.*} \
  -halo {0.54 0.54 0.54 0.54} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.700 -offset 0.700
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# ------------------------------------------------------------------------------
# Partition grids
# ------------------------------------------------------------------------------

# A partition's supply pins are its own M5 straps, which the mesh meets
# directly above. Their south ends lie 0.503 um inside the first VSS strap of
# M8, where cuts at 0.078 um gave 6 rows of V6 and 7 of V7, and the outer V7
# cuts had no M7 enclosure. At 0.080 um both arrays take 6 rows there, and 8
# rows still make a 0.614 um pad on M6.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {bma_port} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.080 0.080} -max_rows 8

pdngen

# Every cell, SRAM and partition must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
