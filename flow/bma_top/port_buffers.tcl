# ==============================================================================
# port_buffers.tcl : a buffer at top inputs that meet logic
# ==============================================================================

# An input that reaches a partition pin or a gate gets one buffer at its pin,
# so that no outside driver sees a block pin or a logic cone. The channelizer
# buffers stand in the south port strip. Inputs that go straight to register
# data pins (the bus, the schedule and estimate streams, the ring) need none,
# and clock inputs keep their trees.
set port_buffer_cell BUFx2_ASAP7_75t_L

proc meets_logic {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0 || ![meets_logic $net]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer
  incr added
}
puts "port_buffers: $added inputs buffered"
