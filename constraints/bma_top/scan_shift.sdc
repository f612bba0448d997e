# ==============================================================================
# scan_shift.sdc : bma_top scan shift on clk_scan
# ==============================================================================

source constraints/bma_top/common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high, so the static clock muxes pass
# clk_scan to the core and ring domains.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# While scan_mode is high the partition clock muxes ignore rate_sel, and no
# partition view has an arc from it to clk_scan, so it is held low in shift.
set_case_analysis 0 [get_ports {rate_sel[*]}]

# Each partition view carries arcs for every clock that its muxes can pass. In
# this mode only clk_scan reaches either partition domain, so the arcs of the
# functional clocks are disabled at the partition pins.
set_disable_timing -from clk_pf   [get_cells {u_port0 u_port1 u_port2 u_port3}]
set_disable_timing -from clk_ph   [get_cells {u_port0 u_port1 u_port2 u_port3}]
set_disable_timing -from clk_core [get_cells {u_port0 u_port1 u_port2 u_port3}]

# ------------------------------------------------------------------------------
# Environment
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set scan_period 8000.0
set scan_reference [at_mean_arrival clk_scan]

# Channelizer streams
# In shift clk_scan also clocks the top's own registers, and the sign-off
# command counts these inputs from their mean arrival, 5 to 18 ps ahead of
# the partitions' registers at the slow corner (run 45). The top keeps that
# reference here, and the flat timing check holds it within 1% of the period
# of the partitions' registers.
set_input_delay {*}$scan_reference -max [expr {0.45 * $scan_period}] [get_ports {ch*_data[*] ch*_valid}]
set_input_delay {*}$scan_reference -min 0.0                           [get_ports {ch*_data[*] ch*_valid}]

# Schedule and estimate streams
set_input_delay  {*}$scan_reference -max [expr {0.40 * $scan_period}] [get_ports {sched_data[*] sched_valid est_ready}]
set_input_delay  {*}$scan_reference -min 0.0                           [get_ports {sched_data[*] sched_valid est_ready}]
set_output_delay {*}$scan_reference -max [expr {0.40 * $scan_period}] [get_ports {sched_ready est_data[*] est_valid}]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports {sched_ready est_data[*] est_valid}]

# Configuration ring
set_input_delay  {*}$scan_reference -max [expr {0.50 * $scan_period}] [get_ports {ring_in[*]}]
set_input_delay  {*}$scan_reference -min 0.0                           [get_ports {ring_in[*]}]
set_output_delay {*}$scan_reference -max [expr {0.50 * $scan_period}] [get_ports {ring_out[*]}]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports {ring_out[*]}]

# Pass-through bus
set_input_delay  {*}$scan_reference -max [expr {0.55 * $scan_period}] [get_ports {bus_in[*]}]
set_input_delay  {*}$scan_reference -min 0.0                           [get_ports {bus_in[*]}]
set_output_delay {*}$scan_reference -max [expr {0.55 * $scan_period}] [get_ports {bus_out[*]}]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports {bus_out[*]}]

# Scan chains
set_input_delay  {*}$scan_reference -max [expr {0.50 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_reference -min 0.0                           [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max [expr {0.50 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports {scan_out[*]}]
