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

source $::env(FLOW_DIR)/common/plan.tcl

set block [ord::get_db_block]

# The partitions' supply pins lie under the mesh that plan.tcl describes, so
# the row must stand where the plan puts it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bma_port"} {
    set north [ord::dbu_to_microns [[$inst getBBox] yMax]]
    if {abs($north - $partition_y - $partition_height) > 0.001} {
      error "pdn: [$inst getName] ends at $north um, not where the plan puts the partition row"
    }
  }
}

# The buffer and estimator bands draw about 3.9 W/mm2, and with one M8 pair
# every 20 um the SRAM current ran up to 18 um along the 0.12 um M5 straps.
# A second set of M8 pairs, halfway between the first, cuts that run to
# about 5 um. The second pairs also cover the partition row, where the
# partitions' own M5 straps are fed only at the crossings.
puts "pdn: second M8 pairs from [format %.3f [expr {$top_core_margin + $mesh_dense_offset}]] um"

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
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_dense_offset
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

# A partition's supply pins are the pieces of its M5 straps under the M8
# straps of the same net, so the mesh meets each of them directly above.
# The south ends lie 0.503 um inside the first VSS strap of M8, where cuts
# at 0.078 um gave 6 rows of V6 and 7 of V7, and the outer V7 cuts had no M7
# enclosure. At 0.080 um both arrays take 6 rows there, and 8 rows still
# make a 0.614 um pad on M6.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {bma_port} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.080 0.080} -max_rows 8

pdngen

# Partition supply pins off the mesh
set stray 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bma_port"} {
    continue
  }
  if {[$inst getOrient] ne "R0"} {
    error "pdn: [$inst getName] is not placed R0"
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set box [list [expr {[$geometry xMin] + $origin_x}] [expr {[$geometry yMin] + $origin_y}] \
          [expr {[$geometry xMax] + $origin_x}] [expr {[$geometry yMax] + $origin_y}]]
        set covered 0
        foreach strap $straps {
          lassign $strap x0 y0 x1 y1
          if {$x0 <= [lindex $box 0] && $x1 >= [lindex $box 2] && $y0 <= [lindex $box 1] && $y1 >= [lindex $box 3]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr stray
          puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] pin at $box lies under no M8 strap of [$net getName]"
        }
      }
    }
  }
}
if {$stray > 0} {
  error "pdn: $stray partition supply pins lie off the mesh"
}

# Every cell, SRAM and partition must reach the grid.
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
