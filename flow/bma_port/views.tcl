# ==============================================================================
# views.tcl : partition abstract and one timing view
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
read_kit_liberty $corner
set view_stage [expr {[env_list VIEW_STAGE] ne "" ? $::env(VIEW_STAGE) : "7_detail_place"}]
read_db $results_dir/$view_stage.odb
set_wire_values

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# A driving cell on the clock ports would be counted into every arc of the
# view, so the view is written from a copy of the SDC without those lines.
set index 0
foreach file $::env(VIEW_SDC) {
  set source [open $file]
  set lines [split [read $source] "\n"]
  close $source
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}]
  set view_sdc $results_dir/views_${corner}_$index.sdc
  set copy [open $view_sdc w]
  puts $copy [join $kept "\n"]
  close $copy
  read_sdc $view_sdc
  incr index
}

# A routed partition is timed on its extracted wires and its built tree, so
# that the views carry the tree's insertion for the top to balance against.
if {[env_list VIEW_SPEF] ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
  $results_dir/${design_name}_$corner.lib

# ------------------------------------------------------------------------------
# Port register arrivals
# ------------------------------------------------------------------------------

# The top counts the channelizer inputs from the mean clock arrival at the
# port registers, which its view of the partition does not show. Each clock
# pin's arrivals at the registers that it reaches are recorded here, in ps
# from the pin, for the top's constraints to read at the same corner.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set record [open $results_dir/port_registers_$corner.tsv w]
foreach clock {clk_pf clk_ph clk_scan} {
  set arrivals [dict values [lindex [::clock_arrival::sinks $clock] 1]]
  if {[llength $arrivals] == 0} {
    error "no register arrival of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $record [format "%s\t%.3f\t%.3f\t%.3f\t%d" $clock $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $record

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design_name.lef
}
