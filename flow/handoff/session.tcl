# ==============================================================================
# session.tcl : one corner of a routed level for the hand-off
# ==============================================================================

set_thread_count $::env(THREADS)

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# One line of routed slack, in ps. A mode that times nothing fails here,
# because the timer then gives no finite slack.
proc write_figures {file} {
  set values [list [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      error "no slack found in $::mode at $::corner"
    }
  }
  set handle [open $file w]
  puts $handle [format "%-12s %-2s setup_wns_ps %10.3f setup_tns_ps %12.3f hold_wns_ps %10.3f hold_tns_ps %12.3f" \
    $::mode $::corner {*}$values]
  close $handle
}
