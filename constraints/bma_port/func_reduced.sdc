# ==============================================================================
# func_reduced.sdc : bma_port reduced-rate mode on clk_ph
# ==============================================================================

source constraints/bma_port/common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The port clock mux enables come from flops, so case analysis cannot stop a
# source at its gate. The clk_pf and clk_scan gates are disabled instead, which
# leaves clk_ph as the only clock of the port domain.
set_disable_timing -from CLK -to GCLK [get_cells {u_port_clock_mux.u_pf_gate.u_icg u_port_clock_mux.u_scan_gate.u_icg}]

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

set port_period 943.0
set core_period 709.0
set port_reference [at_mean_arrival clk_ph]
set core_reference [at_mean_arrival clk_core]

# Channelizer stream
# The chip counts these inputs from the mean clock arrival at the port
# registers, as every other budget here. The top's port buffer and wire to
# this pin take up to 7% of the period at the slow corner, so the data may
# settle up to 52% of the period after that arrival. They only delay the
# data, so the earliest change stays at the arrival itself.
set_input_delay {*}$port_reference -max [expr {0.52 * $port_period}] [get_ports {ch_data[*] ch_valid}]
set_input_delay {*}$port_reference -min 0.0                           [get_ports {ch_data[*] ch_valid}]

# Schedule entries
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports {sched_data[*] sched_valid}]
set_input_delay  {*}$core_reference -min 0.0                           [get_ports {sched_data[*] sched_valid}]
set_output_delay {*}$core_reference -max [expr {0.60 * $core_period}] [get_ports sched_ready]
set_output_delay {*}$core_reference -min 0.0                           [get_ports sched_ready]

# Window words and partition state
set_output_delay {*}$core_reference -max [expr {0.60 * $core_period}] [get_ports {win_data[*] win_valid win_first win_last win_alive}]
set_output_delay {*}$core_reference -min 0.0                           [get_ports {win_data[*] win_valid win_first win_last win_alive}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# With scan_en low the chain ports carry no data, but a stitched chain still
# joins them to functional flops. Those paths are bounded to half a clk_scan
# period and have no hold check.
set_max_delay 4000.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 4000.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
