# ==============================================================================
# scan_stitch.tcl : scan chains by clock tree and location
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 5_global_place

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------

# A flop belongs to the tree whose root cell it reaches through buffers,
# inverters and clock gates. Roots are the clock mux outputs, so a chain that
# keeps to one root never crosses a tree.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[info exists ::root_of_net($net)]} {
      return $::root_of_net($net)
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] == 0} {
        return "undriven"
      }
      return "port:[[lindex $bterms 0] getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return "unclocked"
}

set flops_of_root [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [clock_root $clock_net]
  set ::root_of_net($clock_net) $root
  dict lappend flops_of_root $root $inst
}

set flop_total 0
dict for {root flops} $flops_of_root {
  incr flop_total [llength $flops]
}
if {[dict size $flops_of_root] > $chain_count} {
  error "scan_stitch: [dict size $flops_of_root] clock trees for $chain_count chains"
}

# ------------------------------------------------------------------------------
# Chains for each tree
# ------------------------------------------------------------------------------

# Chains are shared out in proportion to the flops of each tree, at least one
# a tree, largest remainder first.
set chains_of_root [dict create]
set remainders {}
set assigned 0
dict for {root flops} $flops_of_root {
  set share [expr {double($chain_count) * [llength $flops] / $flop_total}]
  set whole [expr {max(1, int(floor($share)))}]
  dict set chains_of_root $root $whole
  incr assigned $whole
  lappend remainders [list $root [expr {$share - floor($share)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $chain_count} {
    break
  }
  dict incr chains_of_root [lindex $entry 0]
  incr assigned
}
while {$assigned > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chains_of_root] 0]
  dict incr chains_of_root $largest -1
  incr assigned -1
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# A tree's flops are cut into vertical strips of equal count, one a chain.
# Each chain runs south through the left half of its strip and back north
# through the right half, row band by row band, so that both ends lie near
# the scan ports on the north edge.
set band [expr {round(2.16 * [$block getDefUnits])}]

proc snake {flops band direction} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $inst $row $along]
  }
  set order [expr {$direction eq "south" ? "-decreasing" : "-increasing"}]
  set sorted [lsort -integer -increasing -index 2 $keyed]
  set sorted [lsort -integer $order -index 1 $sorted]
  return [lmap entry $sorted {lindex $entry 0}]
}

proc by_x {flops} {
  set keyed [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}

set chains {}
dict for {root flops} $flops_of_root {
  set count [dict get $chains_of_root $root]
  set sorted [by_x $flops]
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last  [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [snake [lrange $members 0 [expr {$half - 1}]] $band south] \
      [snake [lrange $members $half end] $band north]]
    set centre [lindex [[lindex $members $half] getLocation] 0]
    lappend chains [list $centre $root $order]
  }
}

# Chain i takes scan_in[i] and scan_out[i], numbered west to east, as the
# floorplan places the scan ports.
set chains [lsort -integer -index 0 $chains]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

proc release_tie {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads == 0 && $driver ne "" \
      && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

set record [open [stage_report 6_scan_chains.tsv] w]
puts $record "chain\tposition\tinstance\troot"
set summary [open [stage_report 6_scan_stitch.txt] w]

set index 0
foreach chain $chains {
  lassign $chain centre root order
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan ports for chain $index"
  }

  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous_net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN "scan_chain_${index}_$position"]
    puts $record "$index\t$position\t[$inst getName]\t$root"
    incr position
  }
  release_tie $scan_out
  $scan_out connect $previous_net

  puts $summary [format "chain %2d  flops %5d  tree %s" $index [llength $order] $root]
  incr index
}
close $record

puts $summary "scan_flops $flop_total"
puts $summary "chains $index"
close $summary

if {$index != $chain_count} {
  error "scan_stitch: $index chains stitched, $chain_count asked for"
}

save_stage 6_scan_stitch
