# ==============================================================================
# detail_route.tcl : detailed routing and wiring checks
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 11_global_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc [stage_report 12_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -droute_end_iter 64 \
  -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# A signal net with two or more pins and no wire is unrouted. The layout
# tool's own wiring check, where its hook stands, adds opens and dead ends.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "detail_route: unrouted net [$net getName]"
    }
  }
}

set ::wiring_faults "not run"
run_hook check_wiring

set violations [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file [stage_report 12_antenna.rpt]]

set summary [open [stage_report 12_detail_route.txt] w]
puts $summary "route_drc_violations $violations"
puts $summary "unrouted_nets        $unrouted"
puts $summary "wiring_faults        $::wiring_faults"
puts $summary "antenna_violations   $antenna_count"
close $summary

save_stage 12_detail_route

# The stage fails on any rule violation, open or unrouted net that the router
# leaves, so that no later stage starts from a layout that cannot pass.
if {$violations > 0 || $unrouted > 0 || ($::wiring_faults ne "not run" && $::wiring_faults > 0)} {
  error "detail_route: $violations rule violations, $unrouted unrouted nets, $::wiring_faults wiring faults"
}
