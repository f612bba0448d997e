# ==============================================================================
# common.tcl : corner views, parasitics and results of checks
# ==============================================================================

set level    $::env(CHECK_LEVEL)
set corner   $::env(CHECK_CORNER)
set out_dir  $::env(CHECK_OUT)
file mkdir $out_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The make step names the kit's views of the corner and the macros' views.
proc read_corner_liberty {} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach lib [env_list CHECK_MACRO_LIBS] {
    if {![file exists $lib]} {
      error "missing macro view $lib"
    }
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
# Parasitics
# ------------------------------------------------------------------------------

# The export writes the kind of its parasitics beside them. A session that
# holds the placed database makes a placement estimate again, after the
# constraints, so that clock nets get the clock wire values.
proc load_parasitics {spef {path ""} {estimate_here 0}} {
  set kind estimated
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "missing parasitics $spef"
    }
    set kind "read from [file tail $spef]"
    set source [file join [file dirname $spef] source.txt]
    if {[file exists $source]} {
      set handle [open $source]
      regexp -line {^parasitics (.*)$} [read $handle] -> kind
      close $handle
    }
  }
  if {$kind eq "estimated" && $estimate_here} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    return $kind
  }
  if {$spef eq ""} {
    error "no parasitics given"
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  return $kind
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set failures 0

proc verdict {name value limit detail} {
  set passed [expr {$value <= $limit}]
  if {!$passed} {
    incr ::failures
  }
  set word [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-4s %-40s %9.1f  limit %7.1f  %s" $word $name $value $limit $detail]
  return $word
}

proc verdict_at_least {name value floor detail} {
  set passed [expr {$value >= $floor}]
  if {!$passed} {
    incr ::failures
  }
  set word [expr {$passed ? "PASS" : "FAIL"}]
  puts [format "%-4s %-40s %9.1f  floor %7.1f  %s" $word $name $value $floor $detail]
  return $word
}

proc finish {check} {
  puts "$check $::level $::corner: $::failures failed"
  exit [expr {$::failures > 0 ? 1 : 0}]
}
