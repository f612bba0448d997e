# ==============================================================================
# detail_place.tcl : electrical repair and legal placement
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 6_scan_stitch
read_constraints
set_layout_dont_use
keep_instantiated_cells

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A level that buffers its ports does so once the scan chains reach theirs.
set port_buffers $::env(FLOW_DIR)/$::design_name/port_buffers.tcl
if {[file exists $port_buffers]} {
  source $port_buffers
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_static_and_design

# ------------------------------------------------------------------------------
# Legal placement and setup repair
# ------------------------------------------------------------------------------

# Repair after the scan stitch sees the chain loads on every flop output, and
# the long hops of the top (bus, buffer data, estimator reads), which global
# placement buffers with cells still moving.
detailed_placement
if {[info exists pinned_buffers]} {
  foreach buffer $pinned_buffers {
    $buffer setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area > [stage_report 7_detail_place_area.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [stage_report 7_detail_place_checks.txt]

save_stage 7_detail_place
