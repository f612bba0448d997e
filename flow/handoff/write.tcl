# ==============================================================================
# write.tcl : resolved constraints of one mode at one corner
# ==============================================================================

source [file join [file dirname [info script]] session.tcl]

read_db $::env(HANDOFF_DATABASE)

# The committed constraints find the reference registers of the port budgets
# and the partition register arrivals on the built tree and its wires, so
# they are read as the routed timing of the flow reads them, after the
# parasitics, with this corner alone loaded. Read before the wires, the top's
# channelizer clocks took arrivals without wire delay, up to 30 ps early.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_figures $::env(HANDOFF_FIGURES)
write_sdc $::env(HANDOFF_SDC_OUT)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_NETLIST)]} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd $::env(HANDOFF_PHYSICAL_NETLIST)
}
