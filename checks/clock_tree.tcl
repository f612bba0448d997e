# ==============================================================================
# clock_tree.tcl : clock tree skew, insertion and slew
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(CHECK_MODE)
set mode_sdc [file join [expr {[env_list CHECK_SDC_DIR] eq "" ? "constraints" : $::env(CHECK_SDC_DIR)}] $level $mode.sdc]

read_corner_liberty
read_db $::env(CHECK_DATABASE)
read_sdc $mode_sdc

# The limits compare spreads of arrival, so the OCV derates of the mode file
# are taken off. Otherwise every skew would also hold 10% of the insertion.
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set parasitics [load_parasitics [env_list CHECK_SPEF] "" 1]

puts "clock_tree $level $corner $mode: [file tail $::env(CHECK_DATABASE)], $parasitics parasitics"

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set port_skew_limit      60.0
set port_insertion_limit 380.0
set core_skew_limit      120.0
set core_insertion_limit 650.0

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# An arrival that the timer does not give, or gives as infinite, means the
# pin is not reached by a clock in this mode, and the check fails on it.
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

# Register clock pins behind a root: flops and SRAM clock pins, but neither
# clock gates nor partition pins, which are taken on their own.
proc register_sinks {root} {
  set sinks {}
  foreach pin [get_fanout -from $root] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set inst [get_property $pin instance]
    if {[get_property $inst is_clock_gate] || [get_property $inst ref_name] eq "bma_port"} {
      continue
    }
    lappend sinks $pin
  }
  if {[llength $sinks] == 0} {
    error "no register behind [get_full_name $root] in mode $::mode"
  }
  return $sinks
}

# Returns the earliest and latest arrival over the sinks, each with its pin.
proc spread {sinks {offsets {}}} {
  set early_value 1e30
  set late_value -1e30
  foreach pin $sinks {
    set early_offset 0.0
    set late_offset 0.0
    if {[dict exists $offsets [get_full_name $pin]]} {
      lassign [dict get $offsets [get_full_name $pin]] early_offset late_offset
    }
    set early [expr {[arrival $pin min] + $early_offset}]
    set late  [expr {[arrival $pin max] + $late_offset}]
    if {$early < $early_value} {
      set early_value $early
      set early_pin [get_full_name $pin]
    }
    if {$late > $late_value} {
      set late_value $late
      set late_pin [get_full_name $pin]
    }
  }
  return [list $early_value $early_pin $late_value $late_pin]
}

set figures [open $out_dir/${corner}_$mode.tsv w]
puts $figures "tree\tsinks\tearly_ps\tlate_ps\tskew_ps\tinsertion_ps\tearly_pin\tlate_pin"

proc record {tree count early late skew insertion early_pin late_pin} {
  puts $::figures [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" \
    $tree $count $early $late $skew $insertion $early_pin $late_pin]
}

# ------------------------------------------------------------------------------
# Partition trees
# ------------------------------------------------------------------------------

if {$level eq "bma_port"} {
  set mux_output [root_pin *port_clock_mux.u_clock_or]
  set sinks [register_sinks $mux_output]
  set root_arrival [arrival $mux_output max]
  lassign [spread $sinks] early early_pin late late_pin
  set skew [expr {$late - $early}]
  set insertion [expr {$late - $root_arrival}]
  record port [llength $sinks] $early $late $skew $insertion $early_pin $late_pin
  set detail "[llength $sinks] registers, from the port clock mux output"
  verdict "port tree skew" $skew $port_skew_limit $detail
  verdict "port tree insertion" $insertion $port_insertion_limit "latest $late_pin"

  # The core tree is judged across the hierarchy at the top. Its arrivals
  # from the partition pin are recorded here for that.
  set core_output [root_pin *core_clock_mux.u_clock_or]
  set core_sinks [register_sinks $core_output]
  set source_clock [get_full_name [lindex [get_property [lindex $core_sinks 0] clocks] 0]]
  lassign [spread $core_sinks] early early_pin late late_pin
  record core:$source_clock [llength $core_sinks] $early $late [expr {$late - $early}] $late $early_pin $late_pin
  puts [format "INFO core tree from %s: %d registers, arrival %.1f to %.1f ps" \
    $source_clock [llength $core_sinks] $early $late]
}

# ------------------------------------------------------------------------------
# Core tree across the hierarchy
# ------------------------------------------------------------------------------

# Each partition counts with the arrival at its pin plus the earliest and
# latest arrival inside it, from the partition's own run at this corner and
# mode.
proc partition_arrivals {path} {
  if {![file exists $path]} {
    error "missing partition clock figures $path"
  }
  set handle [open $path]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[string match core:* [lindex $fields 0]]} {
      close $handle
      return [list [string range [lindex $fields 0] 5 end] [lindex $fields 2] [lindex $fields 3]]
    }
  }
  close $handle
  error "no core tree line in $path"
}

if {$level eq "bma_top"} {
  set core_output [root_pin *u_core_clock_mux.u_clock_or]
  set sinks [register_sinks $core_output]
  set memories 0
  foreach pin $sinks {
    if {[get_property [get_property $pin instance] is_memory] || [get_property [get_property $pin instance] is_macro]} {
      incr memories
    }
  }
  if {$memories != 34} {
    error "the core tree reaches $memories SRAM clock pins, 34 expected"
  }

  lassign [partition_arrivals $::env(CHECK_PARTITION_FIGURES)] partition_pin inner_early inner_late
  set offsets {}
  set partitions 0
  foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] ne "bma_port"} {
      continue
    }
    set pin [get_pins [get_full_name $inst]/$partition_pin]
    lappend sinks $pin
    dict set offsets [get_full_name $pin] [list $inner_early $inner_late]
    incr partitions
  }
  if {$partitions != 4} {
    error "found $partitions partitions, 4 expected"
  }

  lassign [spread $sinks $offsets] early early_pin late late_pin
  set skew [expr {$late - $early}]
  record core [llength $sinks] $early $late $skew $late $early_pin $late_pin
  set detail "[expr {[llength $sinks] - 4 - $memories}] registers, $memories SRAMs, 4 partitions"
  verdict "core tree skew" $skew $core_skew_limit $detail
  verdict "core tree insertion" $late $core_insertion_limit "latest $late_pin"
}

close $figures

# ------------------------------------------------------------------------------
# Clock path slew
# ------------------------------------------------------------------------------

# A clock path transition limit of the constraints is read from their text,
# following each source command, and a line that cannot be read fails.
proc clock_slew_limits {file} {
  set limits {}
  set handle [open $file]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> sourced] && [string match constraints/* $sourced]} {
      lappend limits {*}[clock_slew_limits $sourced]
      continue
    }
    if {![regexp {^set_max_transition\M} $line] || ![regexp -- {-clock_path} $line]} {
      continue
    }
    if {![regexp {^set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?\[(get_clocks\s+\{?([^\]\}]*)\}?|all_clocks)\]\s*$} \
          $line -> value target names]} {
      error "cannot read the clock slew limit in $file: $line"
    }
    if {$target eq "all_clocks"} {
      set names [get_full_name [all_clocks]]
    }
    foreach name $names {
      lappend limits [list $name $value]
    }
  }
  return $limits
}

set slew_limits [clock_slew_limits $mode_sdc]
if {[llength $slew_limits] == 0} {
  puts "INFO no clock path transition limit in $mode_sdc, so clock slew is not judged"
}

foreach entry $slew_limits {
  lassign $entry clock_name limit
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] == 0} {
    error "clock slew limit names no clock: $clock_name"
  }
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source] {
      foreach kind {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $kind]
        if {![string is double -strict $slew]} {
          error "no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      incr count
    }
  }
  verdict "clock slew $clock_name" $worst $limit "$count pins, worst at $worst_pin"
}

finish clock_tree
