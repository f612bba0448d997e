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
  set clock_name [get_name $clock]
  set reference [at_mean_arrival $clock_name]
  set at [lsearch -exact $reference -reference_pin]
  set name [expr {$at < 0 ? "-" : [get_full_name [lindex $reference $at+1]]}]
  puts $handle [join [list $clock_name $name] "\t"]
  puts "reference $mode $corner $clock_name $name"
}
close $handle

puts "flat_references $mode $corner: top parasitics $top_parasitics"
finish flat_references
