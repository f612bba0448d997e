# ==============================================================================
# supply_pins.tcl : partition supply pins at the top's via stacks
# ==============================================================================

source $::env(FLOW_DIR)/common/plan.tcl

# The top joins each M5 supply strap only where an M8 strap of the same net
# crosses it, so the supply pins are those pieces and not whole straps. The
# partition's own drop analysis then feeds the grid where the top does, and
# the abstract, the netlist views and the GDS carry the same pins.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        error "supply pins: $name pin on [[$box getTechLayer] getName], M5 expected"
      }
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }

  set bpin [odb::dbBPin_create $bterm]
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
  puts "supply pins: $name [llength $straps] straps, $pieces pieces"
  if {$pieces < [llength $straps]} {
    error "supply pins: $name has fewer pin pieces than straps"
  }
}
