# ==============================================================================
# scan_swap.tcl : plain flops to scan flops, in place
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 3_pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Only DFFHQN flops change. Synchronizer, reset and clock mux stages are
# DFFASRHQN cells with an asynchronous clear, which no ASAP7 scan flop has,
# so they stay plain and never join a chain. The scan flop has the same D,
# CLK and QN pins, and SE and SI are added.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
set left_plain {}
set falling_edge 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF(H|L)QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[string match DFF* $master_name]} {
      lappend left_plain $master_name
    }
    continue
  }
  if {$edge eq "L"} {
    incr falling_edge
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set region [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  $scan_inst setOrient $orient
  $scan_inst setOrigin {*}$origin
  $scan_inst setPlacementStatus $status
  if {$region ne "NULL" && $region ne ""} {
    $region addInst $scan_inst
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

global_connect

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set plain_counts {}
foreach name $left_plain {
  dict incr plain_counts $name
}

set report [open [stage_report 4_scan_swap.txt] w]
puts $report "scan_flops $swapped"
puts $report "falling_edge_scan_flops $falling_edge"
dict for {name count} $plain_counts {
  puts $report "plain $name $count"
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $left_plain] left plain"

save_stage 4_scan_swap
