# ==============================================================================
# partition_registers.sdc : clock arrival at the partition port registers
# ==============================================================================

# The channelizer budgets count from the mean clock arrival at a partition's
# port registers, which lie inside its timing view, where the sign-off helper
# cannot reach. That arrival is the top's own clock arrival at the partition
# pin plus the partition's insertion from the pin, which the partition's view
# step records per corner. Both are taken midway between early and late.

# Corner of the session: its own where it has one. The flow's sessions hold
# the slow and fast scenes of each mode together, and one latency cannot
# follow both: with the fast arrival for hold, the slow scene's hold check
# launched these streams 100 ps early and repair padded them at the top. The
# slow scene's arrival is taken for both sides, so the slow corner is timed
# exactly, the fast corner's setup pessimistically, and the fast corner's
# hold on these inputs is left to the sign-off timing, one corner a session.
proc partition_register_corner {mode} {
  foreach name {SIGNOFF_CORNER HANDOFF_CORNER CHECK_CORNER} {
    if {[info exists ::env($name)]} {
      return [list $::env($name) ""]
    }
  }
  set scenes [lmap scene [sta::scenes] { $scene name }]
  if {[llength $scenes] == 1} {
    return [list SS ""]
  }
  foreach scene [list ${mode}_slow slow] {
    if {$scene in $scenes} {
      return [list SS $scene]
    }
  }
  error "partition_register_corner: no slow scene of $mode among $scenes"
}

# Insertion from a partition clock pin to the mean of its registers, or to
# the earliest or latest of them, in ps.
proc partition_insertion {pin corner {which mean}} {
  set record build/bma_port/port_registers_$corner.tsv
  if {![file exists $record]} {
    error "partition_insertion: no record $record"
  }
  set source [open $record]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  foreach line $lines {
    lassign [split $line "\t"] name mean earliest latest
    if {$name eq $pin} {
      return [dict get [dict create mean $mean min $earliest max $latest] $which]
    }
  }
  error "partition_insertion: no $pin in $record"
}

# Arrival of a clock's rising edge at an inner pin, in ps; 0 before the tree.
# The budgets' at_mean_arrival calls ahead of this have propagated the clocks.
proc partition_pin_arrival {pin clock scene} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return 0.0
  }
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  with_output_to_variable text [list report_arrival {*}$options -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "partition_pin_arrival: no rising arrival of $clock at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Latency of the virtual clock that stands for a partition's port registers.
# Synthesis keeps the partition as a black box, which no path enters, so the
# latency is left at 0 there.
proc partition_register_arrival {mode side instance pin clock} {
  if {[llength [get_lib_cells -quiet */bma_port]] == 0} {
    return 0.0
  }
  lassign [partition_register_corner $mode] corner scene
  expr {[partition_pin_arrival $instance/$pin $clock $scene] + [partition_insertion $pin $corner]}
}
