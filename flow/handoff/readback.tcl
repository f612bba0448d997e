# ==============================================================================
# readback.tcl : hand-off constraints timed in a fresh session
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

read_db $::env(HANDOFF_DATABASE)

# Messages between the two markers belong to the hand-off constraints.
puts "HANDOFF constraints begin"
read_sdc $::env(HANDOFF_SDC)
puts "HANDOFF constraints end"
read_spef $::env(HANDOFF_SPEF)

write_figures $::env(HANDOFF_FIGURES)
