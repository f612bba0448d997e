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
# port budgets find their reference register through them. The main mode
# takes the level's hold scope here too, because setup repair pads hold on
# its own before repair_hold runs.
proc read_other_modes {} {
  set slow_libs [concat [kit_liberty_files SS] [env_list MACRO_LIBS]]
  set fast_libs [concat [kit_liberty_files FF] [env_list MACRO_LIBS_FAST]]
  foreach mode [lrange $::env(MODES) 1 end] sdc [lrange $::env(MODE_SDCS) 1 end] {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
    source_hold_scope
  }
  set_mode [main_mode]
  source_hold_scope
}

# A level may name paths that its hold repair leaves alone, in every mode, in
# its own hold_scope.tcl.
proc source_hold_scope {} {
  set hold_scope $::env(FLOW_DIR)/$::design_name/hold_scope.tcl
  if {[file exists $hold_scope]} {
    uplevel #0 [list source $hold_scope]
  }
}

# Hold repair may use the HB delay cells, which are barred from every other
# repair because setup repair strings them along long wires. One HB cell
# stands in for three or four plain buffers on a hold path.
proc repair_hold {} {
  source_hold_scope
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

