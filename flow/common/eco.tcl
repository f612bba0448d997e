# ==============================================================================
# eco.tcl : last timing repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 12_detail_route
set_mode [main_mode]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_other_modes
set_layout_dont_use
keep_instantiated_cells

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer

# ------------------------------------------------------------------------------
# Slack on the routed wires
# ------------------------------------------------------------------------------

# Repair before routing reads placement and global-route estimates, which
# miss the routed delays by 10 to 30 ps on short hold paths. The last misses
# are mended here on the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The main mode's scenes are slow and fast, and the others' MODE_slow and
# MODE_fast. Hold is read at both corners.
proc mode_slack {mode} {
  set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
  set setup [worst_slack -max -corner ${prefix}slow]
  set hold [expr {min([worst_slack -min -corner ${prefix}fast], [worst_slack -min -corner ${prefix}slow])}]
  return [list $setup $hold]
}

proc slack_line {mode label} {
  lassign [mode_slack $mode] setup hold
  set line [format "%-13s %-6s setup_wns_ps %8.1f  hold_wns_ps %8.1f" $mode $label $setup $hold]
  puts "eco: $line"
  return $line
}

set report [open [stage_report 12_eco.txt] w]
set modes $::env(MODES)
set missed 0
foreach mode $modes {
  puts $report [slack_line $mode before]
  lassign [mode_slack $mode] setup hold
  if {$hold < 0} {
    set missed 1
  }
}

# ------------------------------------------------------------------------------
# Repair and incremental route
# ------------------------------------------------------------------------------

# Only hold is repaired here. Setup repair on the routed database resized
# some 25,000 cells of the top, and the incremental route of all their nets
# then lost 45 ps of hold in scan_shift.
if {$missed} {
  global_route -start_incremental
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc [stage_report 12_eco_drc.rpt] \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter 64 \
    -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

foreach mode $modes {
  puts $report [slack_line $mode after]
}

# Route check
set violations [expr {$missed ? [detailed_route_num_drvs] : 0}]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts $report "route_drc_violations $violations"
puts $report "unrouted_nets        $unrouted"
close $report

save_stage 12_eco

if {$violations > 0 || $unrouted > 0} {
  error "eco: $violations rule violations and $unrouted unrouted nets after the incremental route"
}
