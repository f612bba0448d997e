# ==============================================================================
# post_tree.tcl : partition clock roots after the tree
# ==============================================================================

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
set block [ord::get_db_block]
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

# ------------------------------------------------------------------------------
# Channelizer hold in scan_shift
# ------------------------------------------------------------------------------

# In scan_shift the top launches the channelizer streams from the mean clock
# arrival of its own registers, which its tree placed 31 ps (run 55) and 41 ps
# (run 57) ahead of this partition's registers at FF, and it keeps these nets
# from repair. In run 57 the inputs held 14.7 ps of hold slack here and -1.0
# ps at the top. The hold repair after the tree therefore takes them as
# arriving 20 ps early in scan_shift. Later stages read the mode file as it
# stands, so they keep the padding and judge the partition by its own budget.
set_mode scan_shift
set_input_delay {*}[at_mean_arrival clk_scan] -min -20.0 [get_ports {ch_data[*] ch_valid}]
set_mode [main_mode]
puts "post_tree: channelizer inputs taken 20 ps early for hold repair in scan_shift"
