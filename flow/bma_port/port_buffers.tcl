# ==============================================================================
# port_buffers.tcl : a buffer at every partition port
# ==============================================================================

# Every input that switches drives one buffer at its pin, so that the top sees
# a single small load and no partition logic hangs on a top net. buffer_ports
# leaves out inputs that the main mode holds by case analysis (scan_mode and
# scan_en), so those and any other input still without a buffer get theirs
# one at a time. Clock inputs keep their trees.
set port_buffer_cell BUFx2_ASAP7_75t_L

buffer_ports -inputs -buffer_cell $port_buffer_cell

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer_cell} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer
  incr added
}
puts "port_buffers: $added inputs buffered one at a time"

# The last flop of each scan chain also feeds functional logic, so its
# scan_out port gets a buffer too. Every other output comes straight from a
# register that drives nothing else, and the outputs are buffered alike.
buffer_ports -outputs -buffer_cell $port_buffer_cell

# Setup repair took the buffer of ch_valid out again once its budget counted
# from the registers, so every port buffer is kept from repair.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match clk_* [$bterm getName]] || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
      [$iterm getInst] setDoNotTouch 1
      incr kept
    }
  }
}
puts "port_buffers: $kept port buffers kept from repair"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne $port_buffer_cell} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "port_buffers: [llength $missing] inputs without a buffer: [lrange $missing 0 9]"
}
