# ==============================================================================
# flat_references.tcl : port budget references of the top session
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(CHECK_MODE)
set top_dir $::env(CHECK_TOP_EXPORT)

# The partitions are read as their timing views, as in the top's own
# sessions, so that the mean arrival ranks the top's registers alone.
read_corner_liberty
read_verilog $top_dir/netlist.v
link_design bma_top

# Wires are read before the constraints, because the reference is picked
# while the constraints are read.
set top_parasitics [load_parasitics $top_dir/parasitics.spef]

set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
read_sdc constraints/bma_top/$mode.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# A clock without a reference register is written as "-", which stands for
# the clock edge at the port.
set handle [open $::env(CHECK_REFERENCES) w]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  set reference [at_mean_arrival $clock_name]
  set at [lsearch -exact $reference -reference_pin]
  set name [expr {$at < 0 ? "-" : [get_full_name [lindex $reference $at+1]]}]
  puts $handle [join [list $clock_name $name] "\t"]
  puts "reference $mode $corner $clock_name $name"
}
close $handle

# Channelizer launch
# The arrival of each partition's channelizer stream at its block port, early
# and late, is what the top's constraints count these inputs from. The flat
# session compares it with the partition's registers there.
set handle [open [file rootname $::env(CHECK_REFERENCES)]_channelizer.tsv w]
foreach port {0 1 2 3} {
  with_output_to_variable text [list report_arrival -digits 6 [get_ports ch${port}_valid]]
  if {![regexp {\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> clock early late]} {
    error "no rising arrival at ch${port}_valid"
  }
  puts $handle [join [list ch$port $clock $early $late] "\t"]
  puts "channelizer $mode $corner ch$port $clock early $early late $late"
}
close $handle

puts "flat_references $mode $corner: top parasitics $top_parasitics"
finish flat_references
