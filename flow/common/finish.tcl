# ==============================================================================
# finish.tcl : fill cells, extraction and final views
# ==============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

load_stage_corners 12_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill cells
# ------------------------------------------------------------------------------

# Decap cells go first, largest first, and plain fillers close the gaps left.
# Each threshold flavour needs its own, because a gap takes the implant of
# the cells beside it.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Level supply pins
# ------------------------------------------------------------------------------

set supply_pins $::env(FLOW_DIR)/$design_name/supply_pins.tcl
if {[file exists $supply_pins]} {
  source $supply_pins
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

extract_routed_wires $results_dir/final.def $results_dir/final.spef
read_spef -corner slow $results_dir/final.spef
read_spef -corner fast $results_dir/final.spef

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

set summary [open [stage_report 13_final.txt] w]
puts $summary [format "setup_wns_ps %9.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %9.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps  %9.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps  %9.1f" [total_negative_slack -min]]

# Supply pins off a supply net
set unconnected_supply 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected_supply
    }
  }
}
puts $summary [format "unconnected_supply_pins %d" $unconnected_supply]
close $summary
report_clock_skew -digits 1 > [stage_report 13_final_clocks.txt]
report_clock_latency -digits 1 >> [stage_report 13_final_clocks.txt]
report_design_area >> [stage_report 13_final.txt]

write_verilog $results_dir/final.v
write_verilog -include_pwr_gnd $results_dir/final_pg.v
write_db $results_dir/13_final.odb
write_def $results_dir/final.def
write_def $results_dir/13_final.def
