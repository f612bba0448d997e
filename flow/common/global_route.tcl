# ==============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 10_cts
set_mode [main_mode]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_other_modes
set_layout_dont_use
keep_instantiated_cells

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# M1 holds only the rails and the cell pins. Clock nets start on M4, where
# the wire values of the tree were taken.
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.25

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route \
  -congestion_report_file [stage_report 11_congestion.rpt] \
  -congestion_iterations 50 \
  -verbose

estimate_parasitics -global_routing
report_tns > [stage_report 11_global_route_before_repair.txt]
report_worst_slack -max >> [stage_report 11_global_route_before_repair.txt]
report_worst_slack -min >> [stage_report 11_global_route_before_repair.txt]

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------

# Slew and load were repaired at placement. A second repair_design here
# buffered some 27,000 top nets for margin alone and overflowed the bus strips.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_hold
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
report_tns > [stage_report 11_global_route_slack.txt]
report_worst_slack -max >> [stage_report 11_global_route_slack.txt]
report_worst_slack -min >> [stage_report 11_global_route_slack.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> [stage_report 11_global_route_slack.txt]
report_design_area >> [stage_report 11_global_route_slack.txt]

save_stage 11_global_route
