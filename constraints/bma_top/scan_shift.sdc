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
# No top register sees these inputs. They count from the mean clock arrival
# at the registers of their partition, for which a virtual clock per port
# stands, with that arrival as its latency.
source constraints/bma_top/partition_registers.sdc
foreach port {0 1 2 3} {
    create_clock -name clk_scan${port}_registers -period $scan_period
    foreach side {max min} {
        set_clock_latency -$side [partition_register_arrival scan_shift $side u_port$port clk_scan clk_scan] [get_clocks clk_scan${port}_registers]
    }
    set_input_delay -clock clk_scan${port}_registers -max [expr {0.45 * $scan_period}] [get_ports "ch${port}_data\[*\] ch${port}_valid"]
    set_input_delay -clock clk_scan${port}_registers -min 0.0                           [get_ports "ch${port}_data\[*\] ch${port}_valid"]
}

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
