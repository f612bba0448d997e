# ==============================================================================
# common.sdc : bma_port clocks and clock crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_pf   -period  709.0 [get_ports clk_pf]
create_clock -name clk_ph   -period  943.0 [get_ports clk_ph]
create_clock -name clk_core -period  709.0 [get_ports clk_core]
create_clock -name clk_scan -period 8000.0 [get_ports clk_scan]

set_clock_uncertainty -setup  21.3 [get_clocks clk_pf]
set_clock_uncertainty -setup  28.3 [get_clocks clk_ph]
set_clock_uncertainty -setup  21.3 [get_clocks clk_core]
set_clock_uncertainty -setup 240.0 [get_clocks clk_scan]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Crossing bounds
# ------------------------------------------------------------------------------

set crossing_bound 709.0
set boundary_bound 350.0

# ------------------------------------------------------------------------------
# Port clock mux
# ------------------------------------------------------------------------------

# Each enable synchronizer reads the other two enables, scan_mode and rate_sel,
# none of them on its own clock. The paths are bounded without clock latency and
# have no hold check, because the second stage resolves the first.
set mux_sync_inputs [get_pins {u_port_clock_mux.u_enable_*_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $mux_sync_inputs
set_false_path -hold -to $mux_sync_inputs

# rate_sel is static in operation and reaches only the enable synchronizers.
set_max_delay $boundary_bound -ignore_clock_latency -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asynchronous and clear the reset synchronizers and the mux
# enables directly, so they are bounded in place of a recovery check.
set_max_delay $boundary_bound -ignore_clock_latency -from [get_ports {rst_port_n rst_core_n}]
set_false_path -hold -from [get_ports {rst_port_n rst_core_n}]

# The port reset state reaches clk_core through win_alive and the FIFO read
# sides, and the core reset state reaches the FIFO sides on the port clock. In
# scan_shift both sides run on clk_scan, so hold is dropped only between the
# functional clocks, here and for the FIFO pointers below.
set functional_clocks [get_clocks {clk_pf clk_ph clk_core}]
set reset_state_syncs [get_pins {u_partition_reset.u_alive_sync.gen_bit*.u_sync/D u_window_fifo.u_write_alive_sync.gen_bit*.u_sync/D u_schedule_fifo.u_read_alive_sync.gen_bit*.u_sync/D u_schedule_fifo.u_write_alive_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_state_syncs
set_false_path -hold -from $functional_clocks -to $reset_state_syncs

# ------------------------------------------------------------------------------
# Window FIFO, port clock to clk_core
# ------------------------------------------------------------------------------

# The write pointer is Gray coded, so the bound keeps its bits within one cycle.
set window_pointer_syncs [get_pins {u_window_fifo.u_write_pointer_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $window_pointer_syncs
set_false_path -hold -from $functional_clocks -to $window_pointer_syncs

# A stored word is read at least two clk_core cycles after it was written, so
# its path to the read registers needs only a bound of one cycle.
set window_read_registers [get_cells {u_window_fifo.read_data* u_window_fifo.read_flags*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_pf clk_ph}] -to $window_read_registers
set_false_path -hold -from [get_clocks {clk_pf clk_ph}] -to $window_read_registers

# ------------------------------------------------------------------------------
# Schedule FIFO, clk_core to port clock
# ------------------------------------------------------------------------------

# Both pointers are Gray coded and cross in opposite directions.
set schedule_pointer_syncs [get_pins {u_schedule_fifo.u_write_pointer_sync.gen_bit*.u_sync/D u_schedule_fifo.u_read_pointer_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $schedule_pointer_syncs
set_false_path -hold -from $functional_clocks -to $schedule_pointer_syncs

# The head entry is read combinationally into the capture controller, two port
# clock cycles or more after it was stored.
set schedule_storage [get_cells {u_schedule_fifo.storage*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $schedule_storage -to [get_clocks {clk_pf clk_ph}]
set_false_path -hold -from $schedule_storage -to [get_clocks {clk_pf clk_ph}]

# ------------------------------------------------------------------------------
# Grant, configuration and events
# ------------------------------------------------------------------------------

# win_grant is a clk_core toggle, and cfg_load and ring_alive are clk_ring
# levels, each taken straight into a port domain synchronizer.
set_max_delay $boundary_bound -ignore_clock_latency -from [get_ports {win_grant cfg_load ring_alive}]
set_false_path -hold -from [get_ports {win_grant cfg_load ring_alive}]

# Each cfg_data bit meets a two-stage synchronizer. A word is loaded only when
# four successive samples agree, and these span longer than the 1,350 ps that
# a bit may take across both levels.
set_max_delay $boundary_bound -ignore_clock_latency -from [get_ports {cfg_data[*]}]
set_false_path -hold -from [get_ports {cfg_data[*]}]

# stat_event toggles at most once in 32 port cycles and is synchronized on
# clk_ring outside the partition.
set_max_delay $boundary_bound -ignore_clock_latency -to [get_ports {stat_event[*]}]
set_false_path -hold -to [get_ports {stat_event[*]}]
