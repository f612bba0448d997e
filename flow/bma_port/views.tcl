# ==============================================================================
# views.tcl : partition abstract and one timing view
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
read_kit_liberty $corner
set view_stage [expr {[env_list VIEW_STAGE] ne "" ? $::env(VIEW_STAGE) : "7_detail_place"}]
read_db $results_dir/$view_stage.odb
set_wire_values

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A driving cell on the clock ports would be counted into every arc of the
# view, so the view is written from a copy of the SDC without those lines.
set index 0
foreach file $::env(VIEW_SDC) {
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
  set view_sdc $results_dir/views_${corner}_$index.sdc
  set copy [open $view_sdc w]
  puts $copy [join $kept "\n"]
  close $copy
  read_sdc $view_sdc
  incr index
}

# A routed partition is timed on its extracted wires and its built tree, so
# that the views carry the tree's insertion for the top to balance against.
if {[env_list VIEW_SPEF] ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $results_dir/${design_name}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
  # The top joins each M5 supply strap only where an M8 strap of the same net
  # crosses it, so the abstract gives those pieces as the supply pins. The
  # top's drop analysis then draws the partition's current there, and not at
  # the middle of each strap, 10 um from the nearest via stack.
  source $::env(FLOW_DIR)/common/plan.tcl

  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M5"} {
          error "views: $name pin on [[$box getTechLayer] getName], M5 expected"
        }
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }

    set bpin [odb::dbBPin_create $bterm]
    set layer [[ord::get_db_tech] findLayer M5]
    set pieces 0
    foreach band [mesh_bands $name $partition_y [expr {$partition_y + $partition_height}]] {
      lassign $band low high
      set low [ord::microns_to_dbu [expr {$low - $partition_y}]]
      set high [ord::microns_to_dbu [expr {$high - $partition_y}]]
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set bottom [expr {max($low, $y0)}]
        set top [expr {min($high, $y1)}]
        if {$top > $bottom} {
          odb::dbBox_create $bpin $layer $x0 $bottom $x1 $top
          incr pieces
        }
      }
    }
    $bpin setPlacementStatus FIRM
    puts "views: $name pins [llength $straps] straps, $pieces pieces"
    if {$pieces < [llength $straps]} {
      error "views: $name has fewer pin pieces than straps"
    }
  }

  write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
}
