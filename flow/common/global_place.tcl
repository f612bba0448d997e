# ==============================================================================
# global_place.tcl : timing-driven global placement
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 4_scan_swap
read_constraints
set_layout_dont_use
keep_instantiated_cells

# ------------------------------------------------------------------------------
# Guided placement
# ------------------------------------------------------------------------------

# Cells outside every group join the guide that most of their neighbours are
# in, a few rounds deep, so that the guides hold the logic between the
# registers that name them. A guide takes cells up to 70% of its rows, and
# high-fanout nets (clocks, resets, enables) give no vote.
set block [ord::get_db_block]
set guides [lsearch -all -inline -glob [lmap group [$block getGroups] {$group getName}] guide_*]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc guide_vote {block rounds fill} {
  set room [dict create]
  foreach group [$block getGroups] {
    if {![string match guide_* [$group getName]]} {
      continue
    }
    set capacity 0.0
    foreach box [[$group getRegion] getBoundaries] {
      set capacity [expr {$capacity + $fill * [$box getDX] * [$box getDY]}]
    }
    foreach inst [$group getInsts] {
      set capacity [expr {$capacity - [cell_area $inst]}]
    }
    dict set room $group $capacity
  }

  for {set round 0} {$round < $rounds} {incr round} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set votes [dict create]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL" && [dict exists $room $group]} {
            dict incr votes $group
          }
        }
      }
      set area [cell_area $inst]
      foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $votes] {
        if {[dict get $room $group] >= $area} {
          $group addInst $inst
          dict set room $group [expr {[dict get $room $group] - $area}]
          incr joined
          break
        }
      }
    }
    puts "global_place: guide round $round, $joined cells joined"
  }
}

if {[llength $guides] > 0} {
  guide_vote $block 4 0.70
  global_placement -density $::env(PLACE_DENSITY)

  foreach group [$block getGroups] {
    if {![string match guide_* [$group getName]]} {
      continue
    }
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

if {[llength $guides] > 0} {
  global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
} else {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
}

estimate_parasitics -placement
report_worst_slack -max > [stage_report 5_global_place_slack.txt]
report_tns >> [stage_report 5_global_place_slack.txt]

save_stage 5_global_place
