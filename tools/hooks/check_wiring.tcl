# ==============================================================================
# check_wiring.tcl : layout tool check for opens and dead ends
# ==============================================================================

set ::wiring_faults [check_wiring]
