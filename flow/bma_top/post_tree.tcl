# ==============================================================================
# post_tree.tcl : scan clock delay ahead of the core clock mux
# ==============================================================================

# The trees are built in the main mode, where the core clock mux passes
# clk_core. In scan shift the top registers take clk_scan through the mux and
# the whole core tree, while the partition pins take it from a branch that is
# balanced only among themselves, so nothing ties the two together. Buffers
# are put between the clk_scan tree and the mux's scan input until the top's
# mean register arrival meets the partitions' at the slow corner. No
# functional clock passes that input, so the functional modes are unchanged.
# The buffers are the tree's own LVT cells, so the delay follows the tree
# from corner to corner.
set scene          scan_shift_slow
set fast_scene     scan_shift_fast
set delay_cell     BUFx4_ASAP7_75t_L
set cell_limit     12
set insertion_room 650.0

set block [ord::get_db_block]
set mux_cells [get_cells -quiet *u_core_clock_mux.u_clock_or]
if {[llength $mux_cells] != 1} {
  error "post_tree: expected one core clock mux, found [llength $mux_cells]"
}
set mux_name [get_full_name $mux_cells]
set mux_output [get_pins $mux_name/Y]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The mux input that clk_scan reaches is its scan input.
set scan_input ""
foreach pin [get_pins -of_objects $mux_cells -filter "direction == input"] {
  if {[scene_arrival $pin $scene clk_scan] ne ""} {
    lappend scan_input $pin
  }
}
if {[llength $scan_input] != 1} {
  error "post_tree: clk_scan reaches [llength $scan_input] inputs of $mux_name in $scene"
}

set top_sinks {}
foreach pin [get_fanout -from $mux_output -endpoints_only] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set inst [get_property $pin instance]
  if {[get_property $inst is_clock_gate] || [get_property $inst ref_name] eq "bma_port"} {
    continue
  }
  lappend top_sinks $pin
}
if {[llength $top_sinks] == 0} {
  error "post_tree: no register behind $mux_name"
}

# Mean and latest arrival of the top registers behind the mux.
proc top_arrivals {sinks scene} {
  set total 0.0
  set latest -1e30
  foreach pin $sinks {
    set arrival [scene_arrival $pin $scene clk_scan]
    if {$arrival eq ""} {
      error "post_tree: no clk_scan arrival at [get_full_name $pin] in $scene"
    }
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list [expr {$total / [llength $sinks]}] $latest]
}

# Each partition's register arrival is its clk_scan pin arrival plus the mean
# of the insertion that its timing view gives behind that pin.
proc partition_arrivals {scene views} {
  set found {}
  foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] ne "bma_port"} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/clk_scan]
    set arrival [scene_arrival $pin $scene clk_scan]
    set view [lsearch -inline $views *bma_port_*.lib]
    if {$arrival eq "" || $view eq ""} {
      error "post_tree: no clk_scan arrival or view for [get_full_name $inst] in $scene"
    }
    lassign [view_insertion $view clk_scan [get_property $pin slew_max_rise]] inner_min inner_max
    dict set found [get_full_name $inst] [expr {$arrival + ($inner_min + $inner_max) / 2.0}]
  }
  if {[dict size $found] != 4} {
    error "post_tree: found [dict size $found] partitions, 4 expected"
  }
  return $found
}

proc offsets {sinks scene views} {
  lassign [top_arrivals $sinks $scene] mean latest
  set lines {}
  set total 0.0
  dict for {name arrival} [partition_arrivals $scene $views] {
    lappend lines [format "%-18s %-8s %8.1f  offset %6.1f" $scene $name $arrival [expr {$arrival - $mean}]]
    set total [expr {$total + $arrival - $mean}]
  }
  return [list [expr {$total / 4.0}] $mean $latest $lines]
}

set slow_views [env_list MACRO_LIBS]
set fast_views [env_list MACRO_LIBS_FAST]
lassign [offsets $top_sinks $scene $slow_views] difference mean latest slow_before
lassign [offsets $top_sinks $fast_scene $fast_views] fast_difference fast_mean fast_latest fast_before
set base [scene_arrival $mux_output $scene clk_scan]
set fast_base [scene_arrival $mux_output $fast_scene clk_scan]

# The delay never takes the latest top register past the insertion limit.
set target [expr {min($difference, $insertion_room - $latest)}]
puts [format "post_tree: top registers %.1f ps, partitions %.1f ps after them, %.1f ps to add" \
  $mean $difference $target]

# ------------------------------------------------------------------------------
# Delay
# ------------------------------------------------------------------------------

# A cell is added while the remaining gap exceeds half the delay of the last
# one. The mux is kept from repair, so its mark is lifted for the insertion.
set mux_inst [$block findInst $mux_name]
set scan_iterm [$mux_inst findITerm [lindex [split [get_full_name $scan_input] /] end]]
set delay_cells {}
set added 0.0
set step 0.0
while {$target - $added > $step / 2.0 && $target > 0.0} {
  if {[llength $delay_cells] == $cell_limit} {
    error "post_tree: $cell_limit cells add only [format %.1f $added] ps of [format %.1f $target]"
  }
  $mux_inst setDoNotTouch 0
  set cell [insert_buffer -load_pins [list [get_full_name $scan_input]] \
    -buffer_cell $delay_cell -buffer_name scan_balance -net_name scan_balance]
  $mux_inst setDoNotTouch 1
  [$scan_iterm getNet] setSigType CLOCK
  lappend delay_cells $cell
  estimate_parasitics -placement
  set previous $added
  set added [expr {[scene_arrival $mux_output $scene clk_scan] - $base}]
  set step [expr {$added - $previous}]
}
if {[llength $delay_cells] > 0} {
  set_dont_touch $delay_cells
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

lassign [offsets $top_sinks $scene $slow_views] after_difference after_mean after_latest slow_after
lassign [offsets $top_sinks $fast_scene $fast_views] after_fast after_fast_mean after_fast_latest fast_after
set fast_added [expr {[scene_arrival $mux_output $fast_scene clk_scan] - $fast_base}]

set report [open [stage_report 10_cts_scan_balance.txt] w]
puts $report [format "cells %d (%s), added %.1f ps slow, %.1f ps fast" \
  [llength $delay_cells] $delay_cell $added $fast_added]
puts $report [format "%-18s top mean %.1f latest %.1f, partitions %+.1f before" $scene $mean $latest $difference]
puts $report [format "%-18s top mean %.1f latest %.1f, partitions %+.1f after" $scene $after_mean $after_latest $after_difference]
puts $report [format "%-18s top mean %.1f latest %.1f, partitions %+.1f before" $fast_scene $fast_mean $fast_latest $fast_difference]
puts $report [format "%-18s top mean %.1f latest %.1f, partitions %+.1f after" $fast_scene $after_fast_mean $after_fast_latest $after_fast]
puts $report [join [concat $slow_before $fast_before] \n]
puts $report "after"
puts $report [join [concat $slow_after $fast_after] \n]
close $report
puts [format "post_tree: %d delay cells before %s, %.1f ps slow and %.1f ps fast, partitions %+.1f ps slow and %+.1f ps fast after" \
  [llength $delay_cells] [get_full_name $scan_input] $added $fast_added $after_difference $after_fast]
