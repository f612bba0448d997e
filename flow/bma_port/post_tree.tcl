# ==============================================================================
# post_tree.tcl : channelizer hold delay after the port tree
# ==============================================================================

# The channelizer inputs may arrive 8 ps before the port clock edge at the
# partition pin, while the port registers see that edge about 200 ps later at
# the fast corner and 340 ps later at the slow one. The delay must cover the
# fast corner's hold and still meet setup at the slow corner, which leaves a
# ratio of about 2.5 between the two. The SLVT delay cells keep closest to
# the tree's own ratio. Seven HB4 cells and one HB2 stand behind each input
# buffer (about 205 ps at the fast corner and 500 ps at the slow one), which
# splits the margin between hold and setup. Hold repair leaves these paths
# alone (hold_scope.tcl). ch_valid passes a gate before its register and
# takes one HB4 cell less. The cells go in once the tree stands, because
# before it the port registers are clocked at the pin and the chains would
# look like setup misses. They are kept from later repair, which would
# otherwise take them out as idle buffers.
set delay_cells_by_stage {
  HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
  HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL
}

set block [ord::get_db_block]
set delay_masters [get_lib_cells {*/HB4xp67_ASAP7_75t_SL */HB2xp67_ASAP7_75t_SL}]
unset_dont_use $delay_masters
set delay_cells {}
foreach bterm [$block getBTerms] {
  if {![string match ch_data* [$bterm getName]] && [$bterm getName] ne "ch_valid"} {
    continue
  }
  set input_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set net_name [[[$input_buffer findITerm Y] getNet] getName]
  set stages $delay_cells_by_stage
  if {[$bterm getName] eq "ch_valid"} {
    set stages [lrange $stages 1 end]
  }
  foreach cell $stages {
    lappend delay_cells [insert_buffer -net $net_name -buffer_cell $cell -buffer_name channel_delay]
  }
}
set_dont_use $delay_masters
set_dont_touch $delay_cells
puts "post_tree: [llength $delay_cells] delay cells behind the channelizer inputs"

# ------------------------------------------------------------------------------
# Clock roots at their pins
# ------------------------------------------------------------------------------

# The tree builder places each root buffer towards its sinks. The clk_scan
# root stood 34.5 um from its pin, and the top's timing view lumps that wire
# as pin capacitance, while flat timing sees it behind its resistance: the
# view clocked the partition's registers up to 1.3 ps later than flat timing
# in scan_shift. Each clock input that drives one buffer gets it next to its
# pin, so that the view's pin is one buffer input; detailed placement then
# legalises it.
set root_reach 3.0
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match clk_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set master [$root getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set box [$root getBBox]
  set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
  if {$distance <= $root_reach} {
    puts [format "post_tree: %s root %s %.1f um from its pin" [$bterm getName] [$root getName] $distance]
    continue
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "post_tree: %s root %s moved %.1f um to its pin" [$bterm getName] [$root getName] $distance]
  incr moved
}
puts "post_tree: $moved clock roots moved to their pins"
