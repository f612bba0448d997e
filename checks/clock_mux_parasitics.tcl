# ==============================================================================
# clock_mux_parasitics.tcl : sign-off extraction of one routed level
# ==============================================================================

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(CHECK_OUT)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(CHECK_MACRO_LEFS)] {
  if {![file exists $lef]} {
    error "missing abstract $lef"
  }
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so each cut layer gets the
# value that the sign-off extraction sets before it extracts.
set cut_ohms {
  V0  0.0
  V1 17.2
  V2 17.2
  V3 17.2
  V4 11.8
  V5 11.8
  V6  8.2
  V7  8.2
  V8  6.3
  V9  6.3
}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} {
    error "no cut layer $layer in the technology"
  }
  $cut setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/parasitics.spef
puts "parasitics of $::env(CHECK_DEF): $out_dir/parasitics.spef"
