# ==============================================================================
# clock_mux_sdf.tcl : routed delays of one level as SDF
# ==============================================================================

set level    $::env(CHECK_LEVEL)
set out_dir  $::env(CHECK_OUT)
set corners  $::env(CHECK_SDF_CORNERS)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views of each corner
# ------------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
  foreach lib [expr {[info exists ::env(CHECK_MACRO_LIBS_$corner)] ? $::env(CHECK_MACRO_LIBS_$corner) : {}}] {
    if {![file exists $lib]} {
      error "missing macro view $lib"
    }
    read_liberty -corner $corner $lib
  }
}

read_db $::env(CHECK_DATABASE)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set spef $::env(CHECK_SPEF)
if {![file exists $spef]} {
  error "missing parasitics $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

# Only the driving cells and loads of the main mode file are taken. Its case
# analysis and disabled gate arcs would leave the unselected sources untimed.
set handle [open constraints/$level/func_full.sdc]
set environment 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(driving_cell|load) } $line]} {
    eval $line
    incr environment
  }
}
close $handle
if {$environment == 0} {
  error "no driving cell or load in constraints/$level/func_full.sdc"
}

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

foreach corner $corners {
  write_sdf -corner $corner -divider . -digits 3 -compute_unused_arcs $out_dir/$corner.sdf
  puts "sdf $level $corner: $out_dir/$corner.sdf"
}

set handle [open $out_dir/source.txt w]
puts $handle "database $::env(CHECK_DATABASE)"
puts $handle "parasitics $spef"
puts $handle "corners $corners"
close $handle
