# ==============================================================================
# wrapper.tcl : top ports timed flat or on the top's view
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

set timing $::env(HANDOFF_TIMING)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Flat timing links the top netlist over the partition netlist, with the
# parasitics of each level. Timing on the view links a wrapper whose only cell
# is the top's Liberty cell, its pins wired straight to ports of the same names.
if {$timing eq "flat"} {
  read_verilog $::env(HANDOFF_PARTITION_NETLIST)
  read_verilog $::env(HANDOFF_NETLIST)
  link_design bma_top

  set partitions [get_cells -quiet -filter "ref_name == bma_port" *]
  if {[llength $partitions] != 4} {
    error "found [llength $partitions] partition instances, 4 expected"
  }
  read_spef $::env(HANDOFF_SPEF)
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $::env(HANDOFF_PARTITION_SPEF)
  }
} else {
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design bma_top_wrapper
  if {[llength [get_cells -quiet -filter "ref_name == bma_top" *]] != 1} {
    error "the wrapper holds no bma_top cell from $::env(HANDOFF_LIBS)"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The view has no register inside, so on both sides the port budgets count
# from the clock edge at the port. The flat session reads the mode with that
# reference and writes what it timed, and the view session reads only the
# lines of that file that name ports and clocks.
set ::clock_tree_built 1
if {$timing eq "flat"} {
  # The channelizer streams' clocks stand for the partition registers, which
  # count from the port edge here like the rest.
  proc flat_register_arrival {side instance pin clock} {
    return 0.0
  }
  set source [open $::env(HANDOFF_SDC)]
  set text [read $source]
  close $source
  set count [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[list -clock \1]} text]
  if {$count == 0} {
    error "no port budget reference found in $::env(HANDOFF_SDC)"
  }
  # The views are written without a driving cell, for the chip's clock tree
  # to drive each clock pin. A driving cell on a clock port sees the wire
  # behind the pin flat but only a lumped pin load on the view, which read
  # the view up to 1.95 ps optimistic at est_data (run 44), so both sides
  # drive the clock ports ideally and keep the cell on every other input.
  set count [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
  if {$count == 0} {
    error "no driving cell on the inputs in $::env(HANDOFF_SDC)"
  }
  set copy [open $::env(HANDOFF_RESOLVED_SDC) w]
  puts -nonewline $copy $text
  close $copy
  read_sdc $::env(HANDOFF_RESOLVED_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(HANDOFF_TIMED_SDC)
} else {
  read_sdc $::env(HANDOFF_PORT_SDC)
  set_propagated_clock [all_clocks]
}

write_figures $::env(HANDOFF_FIGURES)

# ------------------------------------------------------------------------------
# Worst slack of each port group
# ------------------------------------------------------------------------------

set groups {}
foreach port [get_ports *] {
  set group [regsub {\[\d+\]$} [get_full_name $port] ""]
  if {[regexp {^(clk_|VDD$|VSS$)} $group]} {
    continue
  }
  dict lappend groups $group $port
}

set handle [open $::env(HANDOFF_PINS) w]
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set direction [get_property [lindex $ports 0] direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst ""
    set end -
    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
      }
    }
    set worst [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
    puts $handle [join [list bma_top $group $side $worst $end] "\t"]
  }
}
close $handle
