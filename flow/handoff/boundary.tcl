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

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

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
