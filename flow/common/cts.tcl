# ==============================================================================
# cts.tcl : timing repair after the clock trees
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 10_tree
set_mode [main_mode]
set_layout_dont_use
keep_instantiated_cells

# ------------------------------------------------------------------------------
# Port budgets after the tree
# ------------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which the
# constraints can only find once the tree stands, so they are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_other_modes
estimate_parasitics -placement

report_clock_skew -digits 1 > [stage_report 10_cts_skew.txt]
report_clock_latency -digits 1 >> [stage_report 10_cts_skew.txt]
report_checks -path_delay min -digits 1 -group_path_count 3 > [stage_report 10_cts_hold_paths.txt]
report_checks -path_delay max -digits 1 -group_path_count 3 > [stage_report 10_cts_setup_paths.txt]

# Arrivals by mode and corner
set scenes {}
foreach mode $::env(MODES) {
  set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
  lappend scenes ${prefix}slow ${prefix}fast
}
set arrivals [stage_report 10_cts_arrivals.txt]
file delete $arrivals
foreach clock {clk_core clk_scan} {
  report_clock_arrivals $arrivals $clock $scenes
}

# ------------------------------------------------------------------------------
# Level cells after the tree
# ------------------------------------------------------------------------------

set post_tree $::env(FLOW_DIR)/$::design_name/post_tree.tcl
if {[file exists $post_tree]} {
  source $post_tree
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Tree and hold cells change the loads of enables and resets, so slew and
# load are repaired once more before timing. A level may leave hold to global
# routing: on the top's placement estimates, hold repair here padded the bus
# inputs with 220 ps of delay cells that routed hold did not need, and setup
# missed by 12 ps.
repair_design_every_mode
repair_timing -setup -skip_pin_swap
if {$::env(CTS_HOLD_REPAIR)} {
  repair_hold
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns > [stage_report 10_cts_slack.txt]
report_worst_slack -max >> [stage_report 10_cts_slack.txt]
report_worst_slack -min >> [stage_report 10_cts_slack.txt]
report_design_area >> [stage_report 10_cts_slack.txt]

save_stage 10_cts
