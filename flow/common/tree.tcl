# ==============================================================================
# tree.tcl : clock trees at the slow corner
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

# The tree is built in a session that holds only the slow views. The tree
# builder takes a hardened block's clock insertion from the last view read,
# and with the fast view loaded after the slow one it balanced the top's
# partition pins to 92 ps of clk_core insertion, while it sized the tree at
# the slow corner, where the partition takes 150 ps (run 16).
load_stage 7_detail_place
read_constraints
set_layout_dont_use
keep_instantiated_cells

# A level may set its own clock wire values for the tree, fitted to the
# extraction of an earlier build.
set tree_wires [file join $::env(FLOW_DIR) $design_name tree_wires.tcl]
if {[file exists $tree_wires]} {
  source $tree_wires
}

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# A fence closes its rows to cells of no group, tree and hold buffers among
# them. The bus stages fill narrow strips, whose leaf buffers would otherwise
# stand outside the strip on long wires, so every fence is lifted once its
# cells are placed.
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# LVT buffers only: an RVT tree takes about 387 ps of insertion in the
# partition, over its 380 ps limit.

# The SRAM clock pins stay on the clock net as sinks of the tree. Hung on a
# register leaf after the tree instead, each 25 fF pin slowed its leaf, and
# those SRAMs and registers came up to 90 ps after the mean register arrival.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# The glitch-free mux samples its select on each raw source, and its enable
# synchronizers must see that source at the same time as their clock gate.
# A tree would delay them to the register latency, so every load of a clock
# port other than a clock gate, a clock mux cell or a block is taken off
# before the tree and put back on the clock gate's net afterwards.
set held_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![string match clk_* [$bterm getName]]} {
    continue
  }
  set anchor ""
  set others {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set anchor $iterm
    } elseif {![$master isBlock] && ![string match *clock_mux.u_clock_or [$inst getName]]} {
      lappend others $iterm
    }
  }
  if {$anchor eq "" || [llength $others] == 0} {
    continue
  }
  foreach iterm $others {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $kept
    lappend held_pins [list $iterm $anchor]
  }
}
puts "cts: [llength $held_pins] mux synchronizer clock pins held off the tree"

estimate_parasitics -placement
report_clock_skew -digits 1 > [stage_report 10_tree_before.txt]
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $::env(CTS_MAX_SKEW) \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40

foreach entry $held_pins {
  lassign $entry iterm anchor
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect [$anchor getNet]
  $inst setDoNotTouch $kept
}

save_stage 10_tree
