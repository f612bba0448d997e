# ==============================================================================
# scan_shift.sdc : bma_port scan shift on clk_scan
# ==============================================================================

source constraints/bma_port/common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_mode and scan_en high. The static core clock mux then passes
# clk_scan, and every clock gate opens through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The port clock mux enables come from flops, so case analysis cannot stop a
# source at its gate. The clk_pf and clk_ph gates are disabled instead, which
# leaves clk_scan as the only clock of the port domain.
set_disable_timing -from CLK -to GCLK [get_cells {u_port_clock_mux.u_pf_gate.u_icg u_port_clock_mux.u_ph_gate.u_icg}]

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

# Channelizer stream
set_input_delay {*}$scan_reference -max [expr {0.55 * $scan_period}] [get_ports {ch_data[*] ch_valid}]
set_input_delay {*}$scan_reference -min 0.0                           [get_ports {ch_data[*] ch_valid}]

# Schedule entries
set_input_delay  {*}$scan_reference -max [expr {0.40 * $scan_period}] [get_ports {sched_data[*] sched_valid}]
set_input_delay  {*}$scan_reference -min 0.0                           [get_ports {sched_data[*] sched_valid}]
set_output_delay {*}$scan_reference -max [expr {0.60 * $scan_period}] [get_ports sched_ready]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports sched_ready]

# Window words and partition state
set_output_delay {*}$scan_reference -max [expr {0.60 * $scan_period}] [get_ports {win_data[*] win_valid win_first win_last win_alive}]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports {win_data[*] win_valid win_first win_last win_alive}]

# Scan chains
set_input_delay  {*}$scan_reference -max [expr {0.60 * $scan_period}] [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_reference -min 0.0                           [get_ports {scan_in[*]}]
set_output_delay {*}$scan_reference -max [expr {0.60 * $scan_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0.0                           [get_ports {scan_out[*]}]
