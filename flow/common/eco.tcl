# ==============================================================================
# eco.tcl : last timing repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 12_detail_route
set_mode [main_mode]
set ::clock_tree_built 1

# Every mode at both corners, without the level's hold scope: the paths that
# repair before routing leaves alone are judged here on the routed wires.
set slow_libs [concat [kit_liberty_files SS] [env_list MACRO_LIBS]]
set fast_libs [concat [kit_liberty_files FF] [env_list MACRO_LIBS_FAST]]
foreach mode [lrange $::env(MODES) 1 end] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_mode [main_mode]

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock M4-$top_layer

# ------------------------------------------------------------------------------
# Slack on the routed wires
# ------------------------------------------------------------------------------

# Repair before routing reads placement and global-route estimates, which
# miss the routed delays by 10 to 30 ps on short hold paths. The last misses
# are mended here on the extracted wires.

# The extracted wires are read into every scene. A scene without them reads
# placement estimates (hold 7.5 ps worse than the routed timing of the
# partition).
proc annotate_wires {} {
  extract_routed_wires $::results_dir/12_eco_extract.def $::results_dir/12_eco.spef
  foreach mode $::env(MODES) {
    set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
    foreach corner {slow fast} {
      read_spef -corner $prefix$corner $::results_dir/12_eco.spef
    }
  }
}
annotate_wires

# Constraints after the wires
# The port budgets take their reference register from the clock arrivals at
# the time a mode file is read. Read before the extracted wires, the bus
# inputs of the top counted from a register 5.3 ps earlier at the slow
# corner than on the wires, and setup read -4.7 ps instead of -10.0 ps.
read_constraints
set_propagated_clock [all_clocks]
foreach mode [lrange $::env(MODES) 1 end] sdc [lrange $::env(MODE_SDCS) 1 end] {
  set_mode $mode
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}
set_mode [main_mode]
set_layout_dont_use
keep_instantiated_cells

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

# The partition keeps 3 ps for what still differs from the sign-off timing
# once the wires are extracted alike: the padding cells, which are placed
# and routed after the repair has timed them, and the two timers. The top
# keeps none.
set hold_margin [expr {$::design_name eq "bma_port" ? 3.0 : 0.0}]
set report [open [stage_report 12_eco.txt] w]
set modes $::env(MODES)
set missed 0
set setup_missed 0
foreach mode $modes {
  puts $report [slack_line $mode before]
  lassign [mode_slack $mode] setup hold
  if {$hold < $hold_margin} {
    set missed 1
  }
  if {$setup < 0.0} {
    set setup_missed 1
  }
}

# ------------------------------------------------------------------------------
# Hold padding traded for setup
# ------------------------------------------------------------------------------

# Hold padding goes in before routing, on estimates. On the routed wires a
# path can then miss setup while its hold has tens of ps to spare: in one
# build of the top, 38 bus inputs into the west bus stage missed setup by up
# to 8.0 ps at the slow corner with 30 to 34 ps of hold at the fast one,
# behind three delay cells each. Each delay cell on a path that misses setup
# is taken one size down (HB4 to HB3 to HB2 to HB1) while the path still
# misses, as long as every path through the cell keeps trade_hold_keep of
# hold in every mode at both corners. A step that breaks that is taken back.
# An HB1 goes on to a plain BUFx2: in one build of the top a bus output
# missed setup by 10.0 ps behind five HB1 cells with 86 ps of hold to spare.
# Setup repair of the whole routed database is not run: it resized some
# 25,000 cells of the top and cost 45 ps of hold (see below).
set trade_setup_aim 5.0
set trade_hold_keep 10.0

proc smaller_delay_cell {master} {
  if {[regexp {^HB([2-4])xp67_(ASAP7_75t_.*)$} $master -> size suffix]} {
    return HB[expr {$size - 1}]xp67_$suffix
  }
  if {[regexp {^HB1xp67_(ASAP7_75t_.*)$} $master -> suffix]} {
    return BUFx2_$suffix
  }
  return ""
}

# Worst hold slack of every scene. A smaller delay cell also loads its
# driver less, which speeds the driver's other loads, so a step is judged by
# the worst hold of the whole design as well as by the paths through the cell.
proc scene_hold_slacks {} {
  set slacks {}
  foreach mode $::env(MODES) {
    set_mode $mode
    set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
    foreach corner {fast slow} {
      dict set slacks $prefix$corner [worst_slack -min -corner $prefix$corner]
    }
  }
  set_mode [main_mode]
  return $slacks
}

# Worst hold slack through a pin over every mode and both corners
proc pin_hold_slack {pin} {
  set worst ""
  foreach mode $::env(MODES) {
    set_mode $mode
    set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
    foreach corner {fast slow} {
      foreach path [find_timing_paths -through $pin -path_delay min -corner $prefix$corner] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  set_mode [main_mode]
  return $worst
}

# A step keeps trade_hold_keep through the cell, and leaves no scene's worst
# hold under both its value before the trade and trade_hold_keep.
proc trade_hold_kept {pin floors} {
  set hold [pin_hold_slack $pin]
  if {$hold ne "" && $hold < $::trade_hold_keep} {
    return 0
  }
  dict for {scene slack} [scene_hold_slacks] {
    if {$slack < [dict get $floors $scene]} {
      return 0
    }
  }
  return 1
}

proc endpoint_setup_slack {endpoint prefix} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -corner ${prefix}slow] 0]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

proc trade_hold_for_setup {report} {
  set steps 0
  set undone 0
  set floors {}
  dict for {scene slack} [scene_hold_slacks] {
    dict set floors $scene [expr {min($slack, $::trade_hold_keep)}]
  }
  foreach mode $::env(MODES) {
    set_mode $mode
    set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
    set paths [find_timing_paths -path_delay max -corner ${prefix}slow -slack_max $::trade_setup_aim \
      -group_path_count 2000 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_property $pin instance]
        if {[smaller_delay_cell [get_property $cell ref_name]] ne ""} {
          lappend cells [list $cell $pin]
        }
      }
      foreach entry $cells {
        lassign $entry cell pin
        while {1} {
          set_mode $mode
          set slack [endpoint_setup_slack $endpoint $prefix]
          if {$slack eq "" || $slack >= $::trade_setup_aim} {
            break
          }
          set master [get_property $cell ref_name]
          set smaller [smaller_delay_cell $master]
          if {$smaller eq ""} {
            break
          }
          replace_cell $cell $smaller
          if {![trade_hold_kept $pin $floors]} {
            replace_cell $cell $master
            incr undone
            break
          }
          incr steps
          puts "eco: trade [get_full_name $cell] $master -> $smaller for [get_full_name $endpoint]"
        }
      }
    }
  }
  set_mode [main_mode]
  puts $report "trade_steps $steps"
  puts $report "trade_undone $undone"
}

# ------------------------------------------------------------------------------
# Threshold swap for setup
# ------------------------------------------------------------------------------

# A register path that still misses setup after the trade has no padding to
# give back. Its logic cells are taken one threshold faster (R to L to SL),
# one cell at a time from the endpoint back, while the path misses
# trade_setup_aim and every path through the cell keeps trade_hold_keep of
# hold. A swap keeps the footprint and the pins, so it needs no placement or
# routing of its own. Flops and delay cells are left alone.
proc faster_threshold {master} {
  foreach {from to} {R L L SL} {
    if {[regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} {
      set faster ${base}_ASAP7_75t_$to
      return [expr {[get_lib_cells -quiet */$faster] eq "" ? "" : $faster}]
    }
  }
  return ""
}

proc swap_threshold_for_setup {report} {
  set steps 0
  set undone 0
  set floors {}
  dict for {scene slack} [scene_hold_slacks] {
    dict set floors $scene [expr {min($slack, $::trade_hold_keep)}]
  }
  foreach mode $::env(MODES) {
    set_mode $mode
    set prefix [expr {$mode eq [main_mode] ? "" : "${mode}_"}]
    set paths [find_timing_paths -path_delay max -corner ${prefix}slow -slack_max 0.0 \
      -group_path_count 200 -endpoint_path_count 1]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      set tried {}
      while {1} {
        set_mode $mode
        set worst [lindex [find_timing_paths -to $endpoint -path_delay max -corner ${prefix}slow] 0]
        if {$worst eq "" || [get_property $worst slack] >= $::trade_setup_aim} {
          break
        }
        set chosen ""
        foreach point [lreverse [get_property $worst points]] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output"} {
            continue
          }
          set cell [get_property $pin instance]
          set master [get_property $cell ref_name]
          if {[regexp {^(SDF|DFF|DHL|DLL|ICG|HB[1-4])} $master] || [get_full_name $cell] in $tried} {
            continue
          }
          if {[faster_threshold $master] ne ""} {
            set chosen [list $cell $pin $master]
            break
          }
        }
        if {$chosen eq ""} {
          break
        }
        lassign $chosen cell pin master
        replace_cell $cell [faster_threshold $master]
        if {![trade_hold_kept $pin $floors]} {
          replace_cell $cell $master
          lappend tried [get_full_name $cell]
          incr undone
          continue
        }
        incr steps
        puts "eco: threshold [get_full_name $cell] $master -> [get_property $cell ref_name] for [get_full_name $endpoint]"
      }
    }
  }
  set_mode [main_mode]
  puts $report "threshold_steps $steps"
  puts $report "threshold_undone $undone"
}

# ------------------------------------------------------------------------------
# Repair and incremental route
# ------------------------------------------------------------------------------

# Slew misses on the extracted wires
# The timer of this session gives a driver whose input is held by case
# analysis no slew of its own, so a held net shows the slew of its wire
# alone. The test controls are held in every mode, and the scan_en tree read
# 261 ps here where the sign-off timing reads 387 ps (limit 320 ps). The held
# inputs are therefore freed while the misses are read, as for design repair.
# Only the driver of each net that misses is made two sizes stronger, and a
# slew over 85% of the kit's 320 ps counts as a miss, because the sizes are
# coarse and the incremental route moves the wires. A whole design repair
# here buffered and resized some 4,000 cells for margins that no limit asks,
# and setup fell to -226 ps.
proc stronger_cell {master} {
  foreach {prefix sizes} {BUFx {2 3 4 5 6f 8 10 12f 16f 24} INVx {1 2 3 4 5 6 8 11 13}} {
    if {[regexp "^${prefix}(\[0-9\]+f?)_(.*)\$" $master -> size suffix] && [lsearch $sizes $size] >= 0} {
      set index [expr {min([lsearch $sizes $size] + 2, [llength $sizes] - 1)}]
      return ${prefix}[lindex $sizes $index]_$suffix
    }
  }
  return ""
}

# Pins over the given slew in the current mode, with its held inputs freed
proc slew_violators {limit} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [list $port $value]
      unset_case_analysis $port
    }
  }
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach entry $held {
    lassign $entry port value
    set_case_analysis $value $port
  }
  return [violated_pins $text]
}

# A line that names a miss in a form not read here stops the stage.
proc violated_pins {text} {
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unread slew line: $line"
    }
  }
  return $pins
}

set slew_drivers {}
set slew_loads {}
set slew_aim 272.0
foreach mode $modes {
  set_mode $mode
  foreach name [slew_violators $slew_aim] {
    set net [get_nets -of_objects [get_pins $name]]
    if {[get_property [get_pins $name] direction] eq "input" && $name ni $slew_loads} {
      lappend slew_loads $name
    }
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_full_name [get_property $pin instance]]
      if {$driver ni $slew_drivers} {
        lappend slew_drivers $driver
      }
    }
  }
}
set_mode [main_mode]
set slew_misses [expr {[llength $slew_drivers] + [llength $slew_loads]}]
puts $report "slew_miss_drivers [llength $slew_drivers] $slew_drivers"
puts $report "slew_miss_loads [llength $slew_loads] $slew_loads"

# A load at the far end of a long wire keeps most of its slew from the wire
# whatever the driver, so the loads that miss on one net share a repeater
# halfway between the driver and their centre.
proc pin_location {name} {
  lassign [split $name /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set net_loads [dict create]
foreach load $slew_loads {
  dict lappend net_loads [get_full_name [get_nets -of_objects [get_pins $load]]] $load
}

# Hold is repaired here to a margin of a few ps at most, because the
# wires are the extracted ones and each padding cell costs setup on the same
# path (the bus inputs meet hold and setup in a window of a few tens of ps).
# Setup repair on the routed database resized some 25,000 cells of the top,
# and the incremental route of all their nets then lost 45 ps of hold in
# scan_shift.
if {$missed || $setup_missed || $slew_misses > 0} {
  global_route -start_incremental
  foreach driver $slew_drivers {
    set master [get_property [get_cells $driver] ref_name]
    set stronger [stronger_cell $master]
    if {$stronger eq ""} {
      error "eco: no stronger cell than $master for $driver, which drives a slew miss"
    }
    replace_cell [get_cells $driver] $stronger
    puts "eco: $driver $master -> $stronger"
  }
  dict for {net loads} $net_loads {
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    lassign [pin_location [get_full_name $driver]] driver_x driver_y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      lassign [pin_location $load] x y
      set load_x [expr {$load_x + $x / [llength $loads]}]
      set load_y [expr {$load_y + $y / [llength $loads]}]
    }
    set middle [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
    insert_buffer -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R -location $middle -buffer_name slew_repeater
    puts "eco: repeater for [llength $loads] loads of $net at $middle"
  }
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*
    */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
  if {$setup_missed} {
    trade_hold_for_setup $report
    swap_threshold_for_setup $report
  }
  set_dont_use $delay_cells
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc [stage_report 12_eco_drc.rpt] \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -droute_end_iter 64 \
    -verbose 1
  annotate_wires
}

foreach mode $modes {
  puts $report [slack_line $mode after]
}

# Slew left over the kit's limit
set slew_left {}
foreach mode $modes {
  set_mode $mode
  foreach name [slew_violators 320.0] {
    if {$name ni $slew_left} {
      lappend slew_left $name
    }
  }
}
set_mode [main_mode]
puts $report "slew_over_limit [llength $slew_left] $slew_left"

# Route check
set violations [expr {$missed || $setup_missed || $slew_misses > 0 ? [detailed_route_num_drvs] : 0}]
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
