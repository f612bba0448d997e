# ==============================================================================
# common.sdc : bma_top clocks and clock crossings
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period   709.0 [get_ports clk_core]
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]
create_clock -name clk_scan -period  8000.0 [get_ports clk_scan]
foreach port {0 1 2 3} {
    create_clock -name clk_pf$port -period 709.0 [get_ports clk_pf$port]
    create_clock -name clk_ph$port -period 943.0 [get_ports clk_ph$port]
}

set_clock_uncertainty -setup  21.3 [get_clocks {clk_core clk_pf*}]
set_clock_uncertainty -setup  28.3 [get_clocks clk_ph*]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -setup 240.0 [get_clocks clk_scan]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ------------------------------------------------------------------------------
# Crossing bounds
# ------------------------------------------------------------------------------

set crossing_bound  709.0
set grant_bound     350.0
set ring_bound     1000.0
set event_bound    2000.0

# In scan_shift both sides of every crossing run on clk_scan, so hold checks
# are dropped only where a functional clock launches.
set functional_clocks [get_clocks {clk_core clk_ring clk_pf* clk_ph*}]

# ------------------------------------------------------------------------------
# Resets and static inputs
# ------------------------------------------------------------------------------

# The resets are asynchronous. They clear the top reset synchronizers directly
# and enter each partition, so they are bounded in place of a recovery check.
set_max_delay $ring_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n rst_port*_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n rst_port*_n}]

# rate_sel is static in operation and reaches only the partition clock muxes.
set_max_delay $ring_bound -ignore_clock_latency -from [get_ports {rate_sel[*]}]
set_false_path -hold -from [get_ports {rate_sel[*]}]

# ------------------------------------------------------------------------------
# Window grant, clk_core to port clock
# ------------------------------------------------------------------------------

# Each grant toggle goes from its window writer straight into a synchronizer
# in the partition, which holds the other half of the bound.
set_max_delay $grant_bound -ignore_clock_latency -to [get_pins {u_port*/win_grant}]
set_false_path -hold -from $functional_clocks -to [get_pins {u_port*/win_grant}]

# ------------------------------------------------------------------------------
# Configuration, clk_ring to partitions and clk_core
# ------------------------------------------------------------------------------

# cfg_data, cfg_load and ring_alive meet two-stage synchronizers inside each
# partition.
set partition_config [get_pins {u_port*/cfg_data[*] u_port*/cfg_load u_port*/ring_alive}]
set_max_delay $ring_bound -ignore_clock_latency -to $partition_config
set_false_path -hold -from $functional_clocks -to $partition_config

# The core copy of mu0 and lambda_shift takes the same value, load toggle and
# ring state through two clk_core stages.
set core_config_syncs [get_pins {u_ring.u_core_config.u_load_sync.gen_bit*.u_sync/D u_ring.u_core_config.u_alive_sync.gen_bit*.u_sync/D u_ring.u_core_config.u_data_sync.u_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $core_config_syncs
set_false_path -hold -from $functional_clocks -to $core_config_syncs

# ------------------------------------------------------------------------------
# Events and statistics, to clk_ring
# ------------------------------------------------------------------------------

# Partition event toggles are at least 32 port cycles apart. Their bound runs
# from the partition clock pin and so covers its insertion delay too.
set port_event_syncs [get_pins {u_ring.gen_port*.gen_kind*.u_counter.u_event_sync.gen_bit*.u_sync/D}]
set_max_delay $event_bound -ignore_clock_latency -to $port_event_syncs
set_false_path -hold -from $functional_clocks -to $port_event_syncs

# The ring counters see each partition as alive through a synchronized copy of
# its win_alive level, which also starts at a partition clock pin.
set alive_syncs [get_pins {u_reset.gen_port*.u_port_alive_ring.gen_bit*.u_sync/D}]
set_max_delay $event_bound -ignore_clock_latency -to $alive_syncs
set_false_path -hold -from $functional_clocks -to $alive_syncs

# The router discard toggle is rate limited in the same way on clk_core.
set discard_syncs [get_pins {u_ring.u_discard_counter.u_event_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $discard_syncs
set_false_path -hold -from $functional_clocks -to $discard_syncs

# The statistics snapshot is a request and acknowledge handshake, each side
# a toggle into a synchronizer.
set snapshot_syncs [get_pins {u_ring.u_statistics.u_request_sync.gen_bit*.u_sync/D u_ring.u_statistics.u_acknowledge_sync.gen_bit*.u_sync/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $snapshot_syncs
set_false_path -hold -from $functional_clocks -to $snapshot_syncs

# The held snapshot is copied only after its request toggle is synchronized.
set snapshot_values [get_cells {u_ring.u_statistics.value_target*}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $snapshot_values
set_false_path -hold -from [get_clocks clk_core] -to $snapshot_values

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# The SRAM views are typical only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256}]
