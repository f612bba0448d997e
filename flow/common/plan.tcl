# ==============================================================================
# plan.tcl : outlines, bands and macro columns of both levels
# ==============================================================================

# Every size is in microns. Partition edges and offsets are multiples of
# 0.432 um in x (site 0.054 and M5 pitch 0.048) and 2.16 um in y (row 0.27
# and M4 pitch 0.048), so that a partition placed on that grid keeps its rows
# and pin tracks in step with the top.

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

set partition_width        110.592
set partition_height       205.200
set partition_core_margin    1.080

# Subcarrier k owns one vertical strip, from its south pins up to the north
# band. The strips leave a centre column for the port clock mux, the clock
# and control pins and the capture controller.
set south_edge_margin        2.160
set centre_column_width      7.344
set input_band_height        6.480
set north_band_height       37.800
set clock_mux_box_half       3.024

# ------------------------------------------------------------------------------
# Buffer group above each partition
# ------------------------------------------------------------------------------

# Eight fakeram7_128x64 per port in two rows of four columns. Columns 0 and 2
# are mirrored (MY), so that each column pair turns its M4 pins to the logic
# channel between them.
set buffer_width            16.720
set buffer_height           21.600
set buffer_channel          14.040
set buffer_pair_gap          6.048
set buffer_row_gap           2.160
set buffer_halo              1.080

set buffer_group_width [expr {4 * $buffer_width + 2 * $buffer_channel + $buffer_pair_gap}]
set buffer_group_margin [expr {($partition_width - $buffer_group_width) / 2.0}]

# Left edge of each column, from the partition's left edge
set buffer_column_x [list \
  [expr {$buffer_group_margin}] \
  [expr {$buffer_group_margin + $buffer_width + $buffer_channel}] \
  [expr {$buffer_group_margin + 2 * $buffer_width + $buffer_channel + $buffer_pair_gap}] \
  [expr {$buffer_group_margin + 3 * $buffer_width + 2 * $buffer_channel + $buffer_pair_gap}]]
set buffer_column_orient {MY R0 MY R0}

# Left and right edges of the south span of subcarrier k
proc subcarrier_span {subcarrier} {
  set half [expr {$::partition_width / 2.0}]
  set span [expr {($half - $::south_edge_margin - $::centre_column_width / 2.0) / 8.0}]
  if {$subcarrier < 8} {
    set left [expr {$::south_edge_margin + $subcarrier * $span}]
  } else {
    set left [expr {$half + $::centre_column_width / 2.0 + ($subcarrier - 8) * $span}]
  }
  return [list $left [expr {$left + $span}]]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Buffer 8p+j lies in column j mod 4, row j div 4.
proc buffer_column {index} {
  return [expr {$index % 4}]
}

proc buffer_row {index} {
  return [expr {$index / 4}]
}

# ------------------------------------------------------------------------------
# Top die, south to north
# ------------------------------------------------------------------------------

set bus_strip_width         11.232
set partition_channel       11.664
set south_strip_height       4.320
set staging_band_height     13.920
set buffer_band_height      [expr {2 * $buffer_height + $buffer_row_gap + 2 * $buffer_halo}]
set estimator_band_height   51.840
set north_strip_height       4.320
set top_core_margin          1.080

set die_width [expr {2 * $bus_strip_width + 4 * $partition_width + 3 * $partition_channel}]
set die_height [expr {$south_strip_height + $partition_height + $staging_band_height \
  + $buffer_band_height + $estimator_band_height + $north_strip_height}]

proc partition_x {port} {
  return [expr {$::bus_strip_width + $port * ($::partition_width + $::partition_channel)}]
}

set partition_y            $south_strip_height
set staging_band_y         [expr {$partition_y + $partition_height}]
set buffer_band_y          [expr {$staging_band_y + $staging_band_height}]
set estimator_band_y       [expr {$buffer_band_y + $buffer_band_height}]
set north_strip_y          [expr {$estimator_band_y + $estimator_band_height}]

# Estimate banks sit side by side at the centre of the estimator band.
set bank_width              33.250
set bank_height             46.800
set bank_gap                12.096

# ------------------------------------------------------------------------------
# Top M8 mesh
# ------------------------------------------------------------------------------

# Each M8 pair is a VSS strap and, one width and spacing above it, a VDD
# strap. The second pairs lie halfway between the first over the whole die.
# The partition's supply pins sit where these straps cross its M5 straps, so
# both levels take the mesh from here.
# Over the partition row the second pairs cut the run along the 0.12 um M5
# straps to 5 um from the nearest feed. With feeds every 20 um the partition
# dropped about three times its share of the rail.
set mesh_pitch             20.000
set mesh_offset             4.000
set mesh_width              1.600
set mesh_spacing            1.600

set mesh_dense_offset [expr {$mesh_offset + $mesh_pitch / 2.0}]

# M8 strap bands of one supply net, as {bottom top} pairs in die microns
proc mesh_bands {net bottom top} {
  set shift [expr {$net eq "VDD" ? $::mesh_width + $::mesh_spacing : 0.0}]
  set bands {}
  foreach start [list $::mesh_offset $::mesh_dense_offset] {
    for {set centre [expr {$::top_core_margin + $start}]} {$centre < $top + $::mesh_pitch} \
        {set centre [expr {$centre + $::mesh_pitch}]} {
      set low [expr {round(($centre - $::mesh_width / 2.0 + $shift) * 1000) / 1000.0}]
      set high [expr {round(($low + $::mesh_width) * 1000) / 1000.0}]
      if {$high > $bottom && $low < $top} {
        lappend bands [list $low $high]
      }
    }
  }
  return [lsort -real -index 0 $bands]
}
