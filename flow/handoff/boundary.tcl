# ==============================================================================
# boundary.tcl : top timing at the partition pins, flat or on views
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

set timing $::env(HANDOFF_TIMING)
set top_spef $::env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Flat timing links each partition instance to the partition netlist and its
# parasitics. Timing on views reads the top layout through the partition
# abstract, with the partition as one Liberty cell.
if {$timing eq "flat"} {
  read_verilog $::env(HANDOFF_PARTITION_NETLIST)
  read_verilog $::env(HANDOFF_NETLIST)
  link_design bma_top
} else {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
}

set partitions [get_cells -quiet -filter "ref_name == bma_port" *]
if {[llength $partitions] != 4} {
  error "found [llength $partitions] partition instances, 4 expected"
}

read_spef $top_spef
if {$timing eq "flat"} {
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $::env(HANDOFF_PARTITION_SPEF)
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The top's port budgets count from the register nearest the mean clock
# arrival. Flat timing would rank the partitions' registers too, which arrive
# later than the top's own, and launch the top's ports from another register
# than the views do. The session on the hand-off views records its reference
# registers, and the flat session reads its constraints with them.
set ::clock_tree_built 1
if {$timing eq "flat"} {
  set source [open $::env(HANDOFF_REFERENCES)]
  set ::budget_references {}
  foreach line [split [string trim [read $source]] "\n"] {
    lassign [split $line "\t"] clock name
    if {$name eq "-"} {
      dict set ::budget_references $clock [list -clock $clock]
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
      set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pins] != 1} {
      error "reference register $name of $clock not found in the flat netlist"
    }
    dict set ::budget_references $clock [list -clock $clock -reference_pin $pins]
  }
  close $source

  # The channelizer streams launch where the views session placed the
  # partition registers, so that both time the same budget.
  set source [open [file rootname $::env(HANDOFF_REFERENCES)]_registers.tsv]
  set ::register_latencies {}
  foreach line [split [string trim [read $source]] "\n"] {
    if {[llength [split $line "\t"]] != 4} {
      error "unreadable register latency: $line"
    }
    lassign [split $line "\t"] instance pin side latency
    dict set ::register_latencies $instance/$pin $side $latency
  }
  close $source
  proc flat_register_arrival {side instance pin clock} {
    dict get $::register_latencies $instance/$pin $side
  }

  set source [open $::env(HANDOFF_SDC)]
  set text [read $source]
  close $source
  set count [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[dict get $::budget_references \1]} text]
  if {$count == 0} {
    error "no port budget reference found in $::env(HANDOFF_SDC)"
  }
  set copy [open $::env(HANDOFF_RESOLVED_SDC) w]
  puts -nonewline $copy $text
  close $copy
  read_sdc $::env(HANDOFF_RESOLVED_SDC)
} else {
  read_sdc $::env(HANDOFF_SDC)
}
set_propagated_clock [all_clocks]

if {$timing eq "handoff"} {
  set handle [open $::env(HANDOFF_REFERENCES) w]
  foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} {
      continue
    }
    set clock_name [get_name $clock]
    set reference [at_mean_arrival $clock_name]
    set at [lsearch -exact $reference -reference_pin]
    set name [expr {$at < 0 ? "-" : [get_full_name [lindex $reference $at+1]]}]
    puts $handle [join [list $clock_name $name] "\t"]
  }
  close $handle

  # The scan_shift constraints count these inputs from the top's own clk_scan
  # registers and do not read the partition register procedures.
  source constraints/bma_top/partition_registers.sdc
  set port_pins [dict create func_full clk_pf func_reduced clk_ph scan_shift clk_scan]
  set pin [dict get $port_pins $::mode]
  set handle [open [file rootname $::env(HANDOFF_REFERENCES)]_registers.tsv w]
  foreach port {0 1 2 3} {
    set clock [expr {$pin eq "clk_scan" ? "clk_scan" : "$pin$port"}]
    foreach side {max min} {
      set latency [partition_register_arrival $::mode $side u_port$port $pin $clock]
      puts $handle [join [list u_port$port $pin $side $latency] "\t"]
    }
  }
  close $handle

  # Insertion from the block's clock port to the partition's registers, for
  # the integration notes
  set handle [open [file rootname $::env(HANDOFF_REFERENCES)]_insertion.tsv w]
  foreach port {0 1 2 3} {
    set clock [expr {$pin eq "clk_scan" ? "clk_scan" : "$pin$port"}]
    set outside [partition_pin_arrival u_port$port/$pin $clock ""]
    set row [list u_port$port $clock [format %.3f $outside]]
    foreach which {mean min max} {
      lappend row [format %.3f [expr {$outside + [partition_insertion $pin $::corner $which]}]]
    }
    puts $handle [join $row "\t"]
  }
  close $handle
}

write_figures $::env(HANDOFF_FIGURES)

# ------------------------------------------------------------------------------
# Worst slack through each group of partition pins
# ------------------------------------------------------------------------------

set handle [open $::env(HANDOFF_PINS) w]
foreach instance $partitions {
  set name [get_full_name $instance]
  set groups {}
  foreach pin [get_pins $name/*] {
    set port [regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $name/] end] ""]
    if {[regexp {^(clk_|VDD$|VSS$)} $port]} {
      continue
    }
    dict lappend groups $port $pin
  }
  foreach port [lsort [dict keys $groups]] {
    foreach side {max min} {
      set worst ""
      set endpoint -
      foreach path [find_timing_paths -through [dict get $groups $port] -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      if {$worst eq ""} {
        set worst none
      } else {
        set worst [format %.3f $worst]
      }
      puts $handle [join [list $name $port $side $worst $endpoint] "\t"]
    }
  }
}
close $handle
