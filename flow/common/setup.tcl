# ==============================================================================
# setup.tcl : kit views, corners and stage helpers
# ==============================================================================

set_thread_count $::env(THREADS)

set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(RESULTS_DIR)
set design_name  $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

proc kit_liberty_files {corner} {
  return $::env(LIB_FILES_$corner)
}

proc read_kit_lefs {} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) [env_list MACRO_LEFS]] {
    read_lef $lef
  }
}

# Corners follow the kit's names: SS for setup, FF for hold, TT typical.
proc read_kit_liberty {{corner SS}} {
  foreach lib [kit_liberty_files $corner] {
    read_liberty $lib
  }
  set macro_variable [expr {$corner eq "FF" ? "MACRO_LIBS_FAST" : "MACRO_LIBS"}]
  foreach lib [env_list $macro_variable] {
    read_liberty $lib
  }
}

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

proc set_wire_values {} {
  source $::platform_dir/setRC.tcl

  # The kit estimates clock wire at 51 ohm/um, but the tree is routed on M5
  # at 19 ohm/um, so clock nets take the M5 values.
  set_wire_rc -clock -layer M5

  # A level whose long nets run on upper layers estimates its signal wires
  # on those layers instead of the kit's mean of M2 to M7.
  if {[env_list SIGNAL_WIRE_LAYERS] ne ""} {
    set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
  }

  # M8 and M9 carry no resistance in the kit, which stops grid analysis, so
  # they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# ------------------------------------------------------------------------------
# Cells for repair
# ------------------------------------------------------------------------------

# Repair keeps to LVT flops, inserts no clock gate, and never picks DFFHQx4,
# which has no scan twin. The weak xp cells and the HB delay buffers are
# barred too, because repair otherwise strings them along long wires (a bus
# hop of 250 um took six HB1xp67 and missed by 727 ps).
proc set_layout_dont_use {} {
  set_dont_use {
    DFFHQx4_* DFFLQx4_* ICG* DHL* DLL* TAPCELL* FILLER* DECAP* HB*
    *xp*_ASAP7_75t_*
    *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  }
}

# The logic cells of the clock muxes, which the RTL instantiates by hand,
# keep their size through every repair. Their gates and flops need no mark:
# ICG cells are barred from repair and DFFASRHQN comes in one size only, and
# a mark there would also stop repair from buffering the nets into them.
proc keep_instantiated_cells {} {
  set cells [get_cells -quiet {*u_clock_or *u_select_inverter
    *port_clock_mux.u_*_inverter *port_clock_mux.u_request_*}]
  if {[llength $cells] == 0} {
    error "keep_instantiated_cells: no instantiated cell found"
  }
  set_dont_touch $cells
  puts "setup: [llength $cells] instantiated cells kept"
}

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

# Repair leaves a net that case analysis holds with all its loads, and the
# test controls are held in every mode, so scan_mode reached the partition
# pins at 0.97 ns of slew (run 16). Each input held in the mode of commands
# is freed for the repair alone, so that its net gets a buffer tree like any
# other, and is held again after it. The layout tool's own hook may stand in
# for the plain repair, where its repair needs options beyond OpenROAD's.
# The net that an input drives, behind its port buffer if it has one.
proc port_signal_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {![[$inst getMaster] isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# Repair buffers no net into a kept cell, such as the static clock mux cells
# that scan_mode selects. Those loads get a buffer of their own, so that the
# rest of the net, the partition pins among them, can be repaired.
proc split_kept_loads {net} {
  set kept {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getInst] isDoNotTouch]} {
      lappend kept $iterm
    } else {
      incr others
    }
  }
  if {[llength $kept] == 0 || $others == 0} {
    return
  }
  set pins {}
  foreach iterm $kept {
    [$iterm getInst] setDoNotTouch 0
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L -buffer_name kept_load_buffer
  foreach iterm $kept {
    [$iterm getInst] setDoNotTouch 1
  }
  puts "repair: [llength $kept] kept loads of [$net getName] split off"
}

proc repair_static_and_design {} {
  set held {}
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held [list $port $value]
    }
  }
  foreach entry $held {
    set port [lindex $entry 0]
    unset_case_analysis $port
    split_kept_loads [port_signal_net [get_full_name $port]]
  }
  puts "repair: [llength $held] held inputs freed: [lmap entry $held {get_full_name [lindex $entry 0]}]"
  if {![run_hook repair_design]} {
    repair_design
  }
  foreach entry $held {
    lassign $entry port value
    set_case_analysis $value $port
  }
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# A fence is a region of one or more boxes in microns, and the group of cells
# that must be placed inside it. Other cells may share its rows.
proc fence {name boxes cells} {
  if {[llength $cells] == 0} {
    error "fence $name holds no cell"
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [$block findInst [get_full_name $cell]]
  }
  return [llength $cells]
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc load_stage {stage} {
  read_kit_liberty SS
  read_db $::results_dir/$stage.odb
  set_wire_values
}

proc read_constraints {{files ""}} {
  if {$files eq ""} {
    set files $::env(SDC_FILE)
  }
  foreach file $files {
    read_sdc $file
  }
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# Routed wires are extracted by OpenROAD (extract.tcl) from a DEF of this
# session, as the sign-off extraction does. The layout tool's own extraction
# builds another RC network from the same layers and vias, and read a
# channelizer hold path of the partition 3.9 ps better than the sign-off
# timing (run 23).
proc extract_routed_wires {def spef} {
  write_def $def
  file delete $spef
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set log [file join [file dirname $def] logs [file rootname [file tail $spef]]_extract.log]
  exec $::env(EXTRACTOR) -no_splash -threads 1 -exit $::env(FLOW_DIR)/common/extract.tcl >& $log
  if {![file exists $spef]} {
    error "extract_routed_wires: no $spef written, see $log"
  }
}

# A hook is a script of the same name in the folder LAYOUT_HOOKS, kept with
# the tools. It returns 1 if one ran.
proc run_hook {name} {
  set hook [file join [env_list LAYOUT_HOOKS] $name.tcl]
  if {[env_list LAYOUT_HOOKS] eq "" || ![file exists $hook]} {
    return 0
  }
  uplevel #0 [list source $hook]
  return 1
}

proc stage_report {stage} {
  return $::results_dir/reports/$stage
}

file mkdir $results_dir/reports
