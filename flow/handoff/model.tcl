# ==============================================================================
# model.tcl : timing view of one mode at one corner
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

read_db $::env(HANDOFF_DATABASE)

# The timing model counts a driving cell on a clock port into every arc, so
# the view is written from a copy of the mode file without driving cells.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set copy [open $::env(HANDOFF_VIEW_SDC) w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy

read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $::env(HANDOFF_LIBERTY)

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
