# ==============================================================================
# timing.tcl : placed slack of one mode at the slow corner
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 7_detail_place
read_constraints $::env(MODE_SDC)

set mode $::env(MODE)

# ------------------------------------------------------------------------------
# Corner and derates
# ------------------------------------------------------------------------------

# Clocks are still ideal here. The 5% OCV derates of sign-off are set again
# after the mode file, so that a file without them is still judged with them.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

set summary [open [stage_report 8_summary_$mode.txt] w]
puts $summary [format "%-13s setup_wns_ps %9.1f  setup_tns_ps %12.1f  hold_wns_ps %9.1f  hold_tns_ps %12.1f" \
  $mode $setup_wns $setup_tns $hold_wns $hold_tns]
close $summary

report_checks -path_delay max -group_path_count 5 -format end \
  > [stage_report 8_timing_${mode}_paths.txt]
report_checks -path_delay max -digits 1 >> [stage_report 8_timing_${mode}_paths.txt]
report_checks -path_delay min -digits 1 >> [stage_report 8_timing_${mode}_paths.txt]
check_setup -verbose > [stage_report 8_timing_${mode}_setup_check.txt]
