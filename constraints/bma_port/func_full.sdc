# ==============================================================================
# func_full.sdc : bma_port full-rate mode on clk_pf
# ==============================================================================

source constraints/bma_port/common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The port clock mux enables come from flops, so case analysis cannot stop a
# source at its gate. The clk_ph and clk_scan gates are disabled instead, which
# leaves clk_pf as the only clock of the port domain.
set_disable_timing -from CLK -to GCLK [get_cells {u_port_clock_mux.u_ph_gate.u_icg u_port_clock_mux.u_scan_gate.u_icg}]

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

set port_period 709.0
set core_period 709.0
set core_reference [at_mean_arrival clk_core]

# Channelizer stream
# No top register sees these inputs, so the top times them from its own
# clk_pf port, and only its clock root buffer lies between that port and this
# pin. They count from the clock edge at the partition pin, not from the mean
# register arrival: at most 48% of the period after it (the top's 45% and its
# wire, less the root buffer) and at least 8 ps before it (the root buffer at
# the fast corner). Hold against the port registers, about 200 ps down the
# tree at the fast corner, is closed inside the partition.
set_input_delay -clock clk_pf -max [expr {0.48 * $port_period}] [get_ports {ch_data[*] ch_valid}]
set_input_delay -clock clk_pf -min -8.0                            [get_ports {ch_data[*] ch_valid}]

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
