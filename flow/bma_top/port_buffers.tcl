# ==============================================================================
# port_buffers.tcl : a buffer at every switching top port
# ==============================================================================

# Every port that can switch gets one buffer of its own at its pin, whatever
# it reaches, so that the outside sees one known cell. Clock inputs keep their
# trees, and a port without cells or driven by a tie cell has nothing to
# buffer. Setup repair had taken some of these buffers out again as it rebuilt
# the logic behind the ring inputs (11 inputs bare in run 16), so they are
# kept from repair.
set port_buffer_cell BUFx4_ASAP7_75t_L
set block [ord::get_db_block]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Output buffer
# The buffer takes over every load of the driver's net, so the loads inside
# the block are moved back to the driver and the buffer drives the pin alone.
proc buffer_output {net} {
  set inst [insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell -buffer_name port_buffer]
  set buffer [[ord::get_db_block] findInst [get_full_name $inst]]
  set inner [[$buffer findITerm A] getNet]
  set outer [[$buffer findITerm Y] getNet]
  foreach iterm [$outer getITerms] {
    if {[$iterm getInst] eq $buffer} {
      continue
    }
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $load setDoNotTouch $kept
  }
  return $buffer
}

# Fences
# A fence shuts out every cell of no group, so a port buffer of a fenced
# register would stand outside the strip, and the 1,024 bus buffers crowded
# the die corners until global routing failed. Each buffer joins the fence of
# the cell that it drives or that drives it, where that fence faces its pin.
set fence_reach 20.0

proc box_distance {box x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) / double($dbu)}]
  set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax]) / double($dbu)}]
  return [expr {hypot($dx, $dy)}]
}

proc fence_of {buffer} {
  foreach pin {Y A} {
    foreach iterm [[[$buffer findITerm $pin] getNet] getITerms] {
      set group [[$iterm getInst] getGroup]
      if {[$iterm getInst] ne $buffer && $group ne "NULL"} {
        return $group
      }
    }
  }
  return "NULL"
}

# A buffer inserted on an output comes in its driver's group, so it leaves
# the group before it goes to the pin.
proc place_at_pin {buffer bterm} {
  set group [$buffer getGroup]
  if {$group ne "NULL"} {
    $group removeInst $buffer
  }
  set pin [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc join_fence {buffer bterm} {
  set group [fence_of $buffer]
  if {$group eq "NULL"} {
    return free
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach box [[$group getRegion] getBoundaries] {
    if {[box_distance $box $x $y] <= $::fence_reach} {
      $group addInst $buffer
      return joined
    }
  }
  return far
}

# Buffers at their pins
# The top's timing view lumps the wire from an input pin to its buffer into
# the pin capacitance, and reads hold kinder than flat timing the longer it
# is: 1.08 ps at scan_in[0], whose buffer had joined the west bus band 126 um
# away (run 53), and 1.20 ps at ring_in[15], 29 um from its buffer (run 54).
# Every input buffer without a fence, and every buffer whose fence lies far
# from its pin, is therefore placed at the pin and held there from the first
# legal placement on. Channelizer buffers are inserted within 3.3 um of their
# pins and stay where they are.
set pinned_buffers {}

set counts [dict create INPUT 0 OUTPUT 0]
set skipped {}
set at_pin {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set direction [$bterm getIoType]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    lappend skipped $name
    continue
  }
  if {$direction eq "INPUT"} {
    set inst [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer]
    set buffer [$block findInst [get_full_name $inst]]
  } elseif {$direction eq "OUTPUT"} {
    set driver [port_net_driver $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend skipped $name
      continue
    }
    set buffer [buffer_output $net]
  } else {
    error "port_buffers: $name is $direction, which the top does not have"
  }
  $buffer setDoNotTouch 1
  set fence [join_fence $buffer $bterm]
  if {$fence eq "far" || ($fence eq "free" && $direction eq "INPUT"
                          && ![regexp {^ch\d_(data\[\d+\]|valid)$} $name])} {
    place_at_pin $buffer $bterm
    lappend at_pin $name
    lappend pinned_buffers $buffer
  }
  dict incr counts $direction
}
puts "port_buffers: [dict get $counts INPUT] inputs and [dict get $counts OUTPUT] outputs buffered"
puts "port_buffers: [llength $at_pin] buffers placed at their pins"

# Channelizer nets
# Each channelizer input runs a few microns through its port buffer to the
# partition pin, and hold on it is closed inside the partition, since the top
# only delays the data. The router's hold repair still padded 406 of them by
# its own reading of the virtual clocks, where the timer read 90
# ps of hold slack at the slow corner, so these nets are kept from repair.
# The sign-off timing checks their hold at every corner.
set channelizer_nets 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ch\d_(data\[\d+\]|valid)$} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    $net setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
    incr channelizer_nets
  }
}
puts "port_buffers: $channelizer_nets channelizer nets kept from repair"
puts "port_buffers: [llength $skipped] ports without cells or tied: $skipped"
