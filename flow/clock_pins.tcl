# ==============================================================================
# clock_pins.tcl : arrivals behind each partition clock pin
# ==============================================================================

set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set out_file $::env(CLOCK_OUT)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES_$corner) {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
read_sdc constraints/bma_port/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# ------------------------------------------------------------------------------
# Channelizer slack
# ------------------------------------------------------------------------------

# Taken with the mode's derates, as the budgets are judged.
set channel_inputs [get_ports {ch_data[*] ch_valid}]
proc worst_slack {kind} {
  set paths [find_timing_paths -from $::channel_inputs -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no channelizer $kind path in mode $::mode"
  }
  return [list [expr {[get_property [lindex $paths 0] slack]}] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
lassign [worst_slack min] channel_hold channel_hold_pin
lassign [worst_slack max] channel_setup channel_setup_pin

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Arrivals are read without OCV derates, so that early and late differ only by
# the paths and edges that the tree itself has.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

proc arrival {pin kind} {
  set value [get_property $pin arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no clock arrival at [get_full_name $pin] in mode $::mode"
  }
  return $value
}

proc root_pin {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "expected one clock root cell $pattern, found [llength $cells]"
  }
  return [get_pins [get_full_name $cells]/Y]
}

set output [open $out_file w]
puts $output "mode\tcorner\tpin\ttree\tsinks\troot_ps\tearly_ps\tmean_ps\tlate_ps\tskew_ps\tfrom_root_ps"

foreach {tree pattern} {port *port_clock_mux.u_clock_or core *core_clock_mux.u_clock_or} {
  set root [root_pin $pattern]
  set clocks [get_property $root clocks]
  if {[llength $clocks] != 1} {
    error "$tree tree root carries [llength $clocks] clocks in mode $mode"
  }
  set clock_pin [get_full_name [get_property [lindex $clocks 0] sources]]

  set early_value 1e30
  set late_value -1e30
  set sum 0.0
  set count 0
  foreach pin [get_fanout -from $root] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    if {[get_property [get_property $pin instance] is_clock_gate]} {
      continue
    }
    set early [arrival $pin min]
    set late [arrival $pin max]
    set early_value [expr {min($early_value, $early)}]
    set late_value [expr {max($late_value, $late)}]
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no register behind the $tree tree in mode $mode"
  }
  set root_arrival [arrival $root max]
  puts $output [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" \
    $mode $corner $clock_pin $tree $count $root_arrival $early_value [expr {$sum / $count}] \
    $late_value [expr {$late_value - $early_value}] [expr {$late_value - $root_arrival}]]
}

puts $output [format "%s\t%s\tchannel_hold\t%s\t\t\t%.1f" $mode $corner $channel_hold_pin $channel_hold]
puts $output [format "%s\t%s\tchannel_setup\t%s\t\t\t%.1f" $mode $corner $channel_setup_pin $channel_setup]
close $output
puts "clock_pins: $mode $corner written to $out_file"
