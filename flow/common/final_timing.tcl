# ==============================================================================
# final_timing.tcl : routed slack of one mode at both corners
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 13_final
set ::clock_tree_built 1

# The extracted wires are read before the constraints, because the port
# budgets take their reference register from the clock arrivals at the time
# the mode file is read. Read the other way round, the bus inputs counted
# from a register 5.6 ps earlier than the sign-off timing's at the slow
# corner, and setup read -4.7 ps where the sign-off timing reads -10.4 ps.
read_spef -corner slow $results_dir/final.spef
read_spef -corner fast $results_dir/final.spef
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

set mode $::env(MODE)

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Setup is read at the slow corner and hold at the fast one, each with the
# derates of the mode file.
set summary [open [stage_report 14_summary_$mode.txt] w]
puts $summary [format "%-13s setup_wns_ps %9.1f  setup_tns_ps %12.1f  hold_wns_ps %9.1f  hold_tns_ps %12.1f" \
  $mode \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
close $summary

check_setup -verbose -unconstrained_endpoints > [stage_report 14_unconstrained_$mode.txt]

set paths [stage_report 14_timing_${mode}_paths.txt]
report_checks -path_delay max -corner slow -digits 1 > $paths
report_checks -path_delay min -corner fast -digits 1 >> $paths
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $paths
report_clock_skew -digits 1 > [stage_report 14_clocks_$mode.txt]
report_clock_latency -digits 1 >> [stage_report 14_clocks_$mode.txt]

# Electrical checks with the held inputs freed, because the timer gives a
# driver whose input is held by case analysis no slew of its own and the
# scan_en tree would read its wire alone.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held [list $port $value]
    unset_case_analysis $port
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_report 14_checks_$mode.txt]
foreach entry $held {
  lassign $entry port value
  set_case_analysis $value $port
}

# Arrivals by group
set arrivals [stage_report 14_arrivals_$mode.txt]
file delete $arrivals
foreach clock {clk_core clk_scan} {
  report_clock_arrivals $arrivals $clock {slow fast}
}
