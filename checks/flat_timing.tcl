# ==============================================================================
# flat_timing.tcl : setup and hold across the hierarchy
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(CHECK_MODE)
set top_dir $::env(CHECK_TOP_EXPORT)
set partition_dir $::env(CHECK_PARTITION_EXPORT)

# The partition's timing view is left out, so that each partition instance
# is linked to its own netlist.
read_corner_liberty
read_verilog $partition_dir/netlist.v
read_verilog $top_dir/netlist.v
link_design bma_top

set partitions [get_cells -quiet -filter "ref_name == bma_port" *]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partition instances, 4 expected"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set top_parasitics [load_parasitics $top_dir/parasitics.spef]
foreach inst $partitions {
  set partition_parasitics [load_parasitics $partition_dir/parasitics.spef [get_full_name $inst]]
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clocks are propagated once the trees are built, and ideal before. The port
# budgets then refer to the mean arrival at the port registers, which the
# constraints find only when told before they are read that a tree is built.
set ::clock_tree_built [expr {$::env(CHECK_CLOCKS) eq "propagated"}]

# The top's port budgets count from the mean arrival at the top's own
# registers. Ranked over the flat netlist, the later partition registers
# would move that reference, so each at_mean_arrival call is replaced by the
# register that the top session of this mode and corner recorded.
set record $::env(CHECK_REFERENCES)
if {![file exists $record]} {
  error "no reference record $record"
}
set source [open $record]
set references {}
foreach line [split [string trim [read $source]] "\n"] {
  if {[llength [split $line "\t"]] != 2} {
    error "unreadable line in $record: $line"
  }
  lassign [split $line "\t"] clock name
  if {$name eq "-"} {
    dict set references $clock [list -clock $clock]
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pins] != 1} {
    error "reference register $name of $clock not found in the flat netlist"
  }
  dict set references $clock [list -clock $clock -reference_pin $pins]
}
close $source

set source [open $::env(CHECK_FLAT_SDC)]
set text [read $source]
close $source
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\w+)\]} $text] {
  if {![dict exists $references $clock]} {
    error "no reference of $clock in $record"
  }
}
set ::budget_references $references
set count [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[dict get $::budget_references \1]} text]
if {$count == 0} {
  error "no port budget reference in $::env(CHECK_FLAT_SDC)"
}
# Channelizer reference
# Flat, the partitions' registers are in view, so each channelizer stream
# counts from the mean rising arrival at the registers of its partition that
# its clock reaches, midway between early and late.
proc flat_register_arrival {side instance pin clock} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  if {![dict exists $::flat_register_means $instance $clock]} {
    if {![dict exists $::flat_clock_sinks $clock]} {
      dict set ::flat_clock_sinks $clock [lindex [::clock_arrival::sinks $clock] 1]
    }
    set arrivals {}
    dict for {register time} [dict get $::flat_clock_sinks $clock] {
      if {[string match $instance/* [get_full_name $register]]} {
        lappend arrivals $time
      }
    }
    if {[llength $arrivals] == 0} {
      error "no register of $clock in $instance"
    }
    dict set ::flat_register_means $instance $clock \
      [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
  }
  return [lindex [dict get $::flat_register_means $instance $clock] 0]
}
set ::flat_register_means {}
set ::flat_clock_sinks {}

set resolved $out_dir/${corner}_${mode}.sdc
set copy [open $resolved w]
puts -nonewline $copy $text
close $copy
read_sdc $resolved
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

# The top session's channelizer launch must match the flat register arrival
# within 1% of the port period, early at the arrival and late at 45% after it.
set launch_record [file rootname $record]_channelizer.tsv
if {![file exists $launch_record]} {
  error "no channelizer launch record $launch_record"
}
set source [open $launch_record]
set launches [split [string trim [read $source]] "\n"]
close $source
if {[llength $launches] != 4} {
  error "expected 4 channelizer launches in $launch_record"
}
set port_pins [dict create func_full clk_pf func_reduced clk_ph scan_shift clk_scan]
foreach line $launches {
  if {[llength [split $line "\t"]] != 4} {
    error "unreadable line in $launch_record: $line"
  }
  lassign [split $line "\t"] stream clock early late
  set port [string range $stream 2 end]
  set pin [dict get $port_pins $mode]
  set top_clock [expr {$pin eq "clk_scan" ? "clk_scan" : "$pin$port"}]
  set period [get_property [get_clocks $top_clock] period]
  if {!$::clock_tree_built} {
    puts "NOTE channelizer $stream reference not compared: ideal clocks"
    continue
  }
  set arrival [flat_register_arrival max u_port$port $pin $top_clock]
  set count [lindex [dict get $::flat_register_means u_port$port $top_clock] 1]
  set detail [format "top launch %.1f to %.1f ps, registers %.1f ps (%d)" $early $late $arrival $count]
  verdict "channelizer $stream early offset" [expr {abs($early - $arrival)}] [expr {0.01 * $period}] $detail
  verdict "channelizer $stream late offset" [expr {abs($late - $arrival - 0.45 * $period)}] [expr {0.01 * $period}] $detail
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no slack found in mode $mode at $corner"
  }
}

set report $out_dir/${corner}_${mode}_paths.txt
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay max -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -digits 1 >> $report
check_setup -verbose > $out_dir/${corner}_${mode}_setup_check.txt

set clocks $::env(CHECK_CLOCKS)
set handle [open $out_dir/${corner}_$mode.txt w]
puts $handle [format "%-12s %-2s %-10s setup_wns_ps %9.1f setup_tns_ps %12.1f hold_wns_ps %9.1f hold_tns_ps %12.1f" \
  $mode $corner $clocks $setup_wns $setup_tns $hold_wns $hold_tns]
close $handle

puts "flat_timing $mode $corner: [llength $partitions] partitions, $clocks clocks"
puts "top parasitics $top_parasitics, partition parasitics $partition_parasitics"
verdict_at_least "setup WNS $mode" $setup_wns 0.0 "TNS [format %.1f $setup_tns] ps"
verdict_at_least "hold WNS $mode"  $hold_wns  0.0 "TNS [format %.1f $hold_tns] ps"

finish flat_timing
