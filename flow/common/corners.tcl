# ==============================================================================
# corners.tcl : two-corner sessions and hold repair
# ==============================================================================

# Setup is repaired at the slow corner and hold at both. The fast corner
# takes the macros' fast views.
proc load_stage_corners {stage} {
  define_corners slow fast
  foreach lib [concat [kit_liberty_files SS] [env_list MACRO_LIBS]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [kit_liberty_files FF] [env_list MACRO_LIBS_FAST]] {
    read_liberty -corner fast $lib
  }
  read_db $::results_dir/$stage.odb
  set_wire_values
}

# The first mode of the level is the main one. It takes the slow and fast
# scenes of the session and the constraints of SDC_FILE.
proc main_mode {} {
  return [lindex $::env(MODES) 0]
}

# Repair after the tree sees every mode, each at both corners, so that a hold
# miss of scan shift or a setup miss of the reduced rate is mended too. The
# scenes of a mode must stand before its constraints are read, because the
# port budgets find their reference register through them.
proc read_other_modes {} {
  set slow_libs [concat [kit_liberty_files SS] [env_list MACRO_LIBS]]
  set fast_libs [concat [kit_liberty_files FF] [env_list MACRO_LIBS_FAST]]
  foreach mode [lrange $::env(MODES) 1 end] sdc [lrange $::env(MODE_SDCS) 1 end] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode [main_mode]
}

# Hold repair may use the HB delay cells, which are barred from every other
# repair because setup repair strings them along long wires. One HB cell
# stands in for three or four plain buffers on a hold path.
proc repair_hold {} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*
    */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 60
  set_dont_use $delay_cells
}

# Slew and load are repaired in every mode, because a mode changes which
# inputs are held and which clocks reach the registers: rate_sel, for one,
# is held only in scan_shift.
proc repair_design_every_mode {} {
  foreach mode $::env(MODES) {
    set_mode $mode
    repair_static_and_design
  }
  set_mode [main_mode]
}

# ------------------------------------------------------------------------------
# Clock arrivals by group
# ------------------------------------------------------------------------------

# Mean of early and late arrival of a rise at a pin in one scene, from the
# timer's own report, as the port budgets read it.
proc scene_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock insertion of a hardened block's clock pin from its timing view: the
# positive-unate clock tree path tables at the pin's slew, as {min max}.
proc view_insertion {view pin slew} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "view_insertion: no pin $pin in $view"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set section [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set found {}
  foreach {all kind template values} [regexp -all -inline \
      {timing_sense : positive_unate;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $section] {
    set template_start [string first "lu_table_template($template)" $text]
    regexp -start $template_start {index_1\("([^"]*)"\)} $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      set high [lindex $slews $i]
      if {$slew <= $high} {
        set low [lindex $slews [expr {$i - 1}]]
        set fraction [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $delays [expr {$i - 1}]] + $fraction * ([lindex $delays $i] - [lindex $delays [expr {$i - 1}]])}]
        break
      }
    }
    dict set found $kind $value
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "view_insertion: no clock tree path tables for $pin in $view"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# For the given scenes: the mean register arrival of the clock, as the port
# budgets take it, the mean of each module's registers, and each block
# clock pin of that clock with the block's own insertion behind it, which
# gives the arrival at the block's registers. The views are those of the
# scene's corner.
proc report_clock_arrivals {file clock scenes} {
  set report [open $file a]
  set sinks [::clock_arrival::sinks $clock]
  foreach scene $scenes {
    if {![dict exists $sinks $scene]} {
      continue
    }
    set corner [expr {[string match *fast $scene] ? "fast" : "slow"}]
    set views [env_list [expr {$corner eq "fast" ? "MACRO_LIBS_FAST" : "MACRO_LIBS"}]]
    set pins [dict get $sinks $scene]
    set mean [::clock_arrival::mean $pins]
    puts $report [format "%-18s %-9s %-28s %8.1f  (%d registers)" $scene $clock registers $mean [dict size $pins]]
    set groups [dict create]
    dict for {pin time} $pins {
      set path [split [get_full_name [get_property $pin instance]] .]
      dict lappend groups [join [lrange $path 0 [expr {min(1, [llength $path] - 2)}]] .] $time
    }
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      if {[llength $values] < 32} {
        continue
      }
      set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "%-18s %-9s %-28s %8.1f  offset %6.1f  (%d registers)" \
        $scene $clock $group $group_mean [expr {$group_mean - $mean}] [llength $values]]
    }
    foreach inst [get_cells -quiet *] {
      set block_inst [[ord::get_db_block] findInst [get_full_name $inst]]
      if {$block_inst eq "NULL" || ![[$block_inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet [get_full_name $inst]/$clock]
      if {$pin eq ""} {
        continue
      }
      set arrival [scene_arrival $pin $scene $clock]
      set view [lsearch -inline $views *[get_property $inst ref_name]_*.lib]
      if {$arrival eq "" || $view eq ""} {
        continue
      }
      lassign [view_insertion $view $clock [get_property $pin slew_max_rise]] inner_min inner_max
      set inner [expr {($inner_min + $inner_max) / 2.0}]
      puts $report [format "%-18s %-9s %-28s %8.1f  offset %6.1f  (pin %.1f, insertion %.1f to %.1f)" \
        $scene $clock [get_full_name $pin] [expr {$arrival + $inner}] [expr {$arrival + $inner - $mean}] \
        $arrival $inner_min $inner_max]
    }
  }
  close $report
}
