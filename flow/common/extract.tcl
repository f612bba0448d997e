# ==============================================================================
# extract.tcl : routed wires with the kit's via resistance
# ==============================================================================

# Runs in OpenROAD on a DEF of the layout session, and repeats the sign-off
# extraction, whose SPEF it matched line for line on the partition of run 23.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------

# The technology LEF gives the cut layers no resistance. Each takes the kit's
# value from setRC.tcl, which is in kohm, read in a child interpreter that
# records only the set_layer_rc -via lines.
set rc_reader [interp create]
$rc_reader eval {
  set vias {}
  proc set_wire_rc {args} {}
  proc set_layer_rc {args} {
    if {[dict exists $args -via]} {
      lappend ::vias [dict get $args -via] [dict get $args -resistance]
    }
  }
}
$rc_reader eval [list source $::env(PLATFORM_DIR)/setRC.tcl]
set vias [$rc_reader eval {set vias}]
interp delete $rc_reader
if {[llength $vias] == 0} {
  error "extract: no via resistance in the kit's setRC.tcl"
}

set tech [ord::get_db_tech]
foreach {layer kohms} $vias {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "extract: no cut layer $layer in the technology LEF"
  }
  $cut setResistance [expr {$kohms * 1000.0}]
  puts "extract: $layer [format %.1f [$cut getResistance]] ohm"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
