# ==============================================================================
# export.tcl : netlist and parasitics of one level's database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_corner_liberty
read_db $::env(CHECK_DATABASE)

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fillers and decaps carry no logic, and the simulator has no model of
# them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The flow's own extraction of a routed database is taken where it is given,
# and a routed database is extracted otherwise. A placed one gets the
# placement estimate, written as SPEF so that the flat timing reads both
# kinds alike. The main mode's constraints come first, so that clock nets
# get the clock wire values.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set flow_spef [env_list CHECK_FLOW_SPEF]
if {$routed && $flow_spef ne ""} {
  if {![file exists $flow_spef]} {
    error "missing parasitics $flow_spef"
  }
  file copy -force $flow_spef $out_dir/parasitics.spef
  set kind "extracted ([file tail $flow_spef])"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/parasitics.spef
  set kind extracted
} else {
  read_sdc constraints/$level/func_full.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $out_dir/parasitics.spef
  set kind estimated
}

set handle [open $out_dir/source.txt w]
puts $handle "database $::env(CHECK_DATABASE)"
puts $handle "parasitics $kind"
close $handle
puts "export $level: netlist and $kind parasitics from [file tail $::env(CHECK_DATABASE)]"
