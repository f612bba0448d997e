# ==============================================================================
# func_reduced.sdc : bma_top reduced-rate mode on clk_ph
# ==============================================================================

source constraints/bma_top/common.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional operation holds both test controls low, so the static clock muxes
# pass clk_core and clk_ring.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Each partition view carries arcs for every clock that its muxes can pass. In
# this mode only clk_ph reaches the port domain and clk_core the core domain,
# so the arcs of clk_pf and clk_scan are disabled at the partition pins.
set_disable_timing -from clk_pf   [get_cells {u_port0 u_port1 u_port2 u_port3}]
set_disable_timing -from clk_scan [get_cells {u_port0 u_port1 u_port2 u_port3}]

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
set ring_period 10000.0
set core_reference [at_mean_arrival clk_core]
set ring_reference [at_mean_arrival clk_ring]

# Channelizer streams
# No top register sees these inputs. They count from the mean clock arrival
# at the port registers of their partition, for which a virtual clock per
# port stands, with that arrival as its latency.
source constraints/bma_top/partition_registers.sdc
foreach port {0 1 2 3} {
    create_clock -name clk_ph${port}_registers -period $port_period
    foreach side {max min} {
        set_clock_latency -$side [partition_register_arrival func_reduced $side u_port$port clk_ph clk_ph$port] [get_clocks clk_ph${port}_registers]
    }
    set_input_delay -clock clk_ph${port}_registers -max [expr {0.45 * $port_period}] [get_ports "ch${port}_data\[*\] ch${port}_valid"]
    set_input_delay -clock clk_ph${port}_registers -min 0.0                           [get_ports "ch${port}_data\[*\] ch${port}_valid"]
}

# Schedule and estimate streams
set_input_delay  {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports {sched_data[*] sched_valid est_ready}]
set_input_delay  {*}$core_reference -min 0.0                           [get_ports {sched_data[*] sched_valid est_ready}]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] [get_ports {sched_ready est_data[*] est_valid}]
set_output_delay {*}$core_reference -min 0.0                           [get_ports {sched_ready est_data[*] est_valid}]

# Configuration ring
set_input_delay  {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports {ring_in[*]}]
set_input_delay  {*}$ring_reference -min 0.0                           [get_ports {ring_in[*]}]
set_output_delay {*}$ring_reference -max [expr {0.50 * $ring_period}] [get_ports {ring_out[*]}]
set_output_delay {*}$ring_reference -min 0.0                           [get_ports {ring_out[*]}]

# Pass-through bus
set_input_delay  {*}$core_reference -max [expr {0.55 * $core_period}] [get_ports {bus_in[*]}]
set_input_delay  {*}$core_reference -min 0.0                           [get_ports {bus_in[*]}]
set_output_delay {*}$core_reference -max [expr {0.55 * $core_period}] [get_ports {bus_out[*]}]
set_output_delay {*}$core_reference -min 0.0                           [get_ports {bus_out[*]}]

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
