# ==============================================================================
# synth.tcl : gatesyn synthesis of one level
# ==============================================================================

set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
set design_name $::env(DESIGN_NAME)
file mkdir $reports_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is read first, so flops and clock buffers are LVT. Macros come last
# because the first file sets the units.
foreach lib [concat $::env(LIB_FILES_SS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops are swapped in after the
# floorplan, and clock gates are only those that the RTL instantiates.
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF* ICG*
  *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL
}

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set rtl_options {}
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
  lappend rtl_options -include $dir
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $design_name {*}$rtl_options {*}$::env(VERILOG_FILES)

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers pair by name with the RTL for the sign-off register check, and
# each stores the true value of its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Each constant output gets its own tie cell, so that scan stitching can take
# a scan output off its tie without touching the others.
set_tie_cells -per_port

# ------------------------------------------------------------------------------
# Constraints and build
# ------------------------------------------------------------------------------

foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $results_dir/1_synth_stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results                  > $reports_dir/1_synth_results.txt
report_cell_usage -flat         > $reports_dir/1_synth_cells.txt
report_design_area              > $reports_dir/1_synth_area.txt
report_estimate -path_count 4   > $reports_dir/1_synth_estimate.txt
report_check_types              > $reports_dir/1_synth_checks.txt
report_self_check               > $reports_dir/1_synth_self_check.txt

write_register_record $results_dir/1_synth_registers.tsv
write_netlist $results_dir/1_synth.v
