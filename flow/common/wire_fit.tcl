# ==============================================================================
# wire_fit.tcl : placement estimates of a routed level's clock nets
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 13_final
read_constraints

set out $::env(FIT_OUT)
file mkdir $out

# Clock nets, leaf or trunk
# A leaf net reaches a register, an SRAM or a partition. Only leaves take the
# clock wire values, because the layout tool prices trunks by the layers on
# which they will be routed.
set lines {}
set leaves 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set kind trunk
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG|CKINV|OR2|AND2|AO|OA|NAND|NOR)} [$master getName]]} {
      set kind leaf
      break
    }
  }
  if {$kind eq "leaf"} {
    incr leaves
  }
  lappend lines "[$net getName] $kind"
}
if {$leaves == 0} {
  error "wire_fit: no leaf clock net in the database"
}
set stream [open $out/clock_nets.txt w]
puts $stream [join $lines \n]
close $stream
puts "wire_fit: [llength $lines] clock nets, $leaves leaves"

# Estimates on the routed placement. An ideal clock net gets no estimate, so
# the clocks are propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/estimate.spef
puts "wire_fit: estimates written to $out/estimate.spef"
