# ==============================================================================
# bma_port.toml : port partition sign-off configuration
# ==============================================================================

include = "signoff/bma_port.limits.toml"
design  = "designs/bma_port.json"

[files]
synth = "build/bma_port/1_synth.v"
def   = "build/bma_port/final.def"
gds   = "build/bma_port/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_full"
sdc  = ["constraints/bma_port/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc  = ["constraints/bma_port/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/bma_port/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets, derived from the top's
# ------------------------------------------------------------------------------

# The channelizer inputs keep the top's 45% and add its share of 7% for the
# port buffer and wire (Mallard-BMA Port Budgets and Constraints, channelizer
# inputs), against the mean register arrival like every other port.
[[timing.port]]
name      = ["ch_data", "ch_valid"]
modes     = ["func_full", "func_reduced"]
input_pct = [0.0, 52.0]

[[timing.port]]
name      = ["ch_data", "ch_valid"]
modes     = ["scan_shift"]
input_pct = [0.0, 55.0]

[[timing.port]]
name      = ["sched_data", "sched_valid"]
modes     = ["func_full", "func_reduced", "scan_shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["sched_ready", "win_data", "win_valid", "win_first", "win_last", "win_alive"]
modes      = ["func_full", "func_reduced", "scan_shift"]
output_pct = [0.0, 60.0]

[[timing.port]]
name      = ["scan_in"]
modes     = ["scan_shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["scan_out"]
modes      = ["scan_shift"]
output_pct = [0.0, 60.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_port_n", "rst_core_n"]
reason = "asynchronous resets, released through the partition reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rate_sel", "u_port_clock_mux.u_enable_*_sync.gen_bit*.u_hold"]
reason = "glitch-free port clock mux: each enable synchronizer reads the static select and the other two enables, and the clock mux testbench covers every switch"

[[crossing]]
scheme = "synchroniser"
from   = ["win_grant"]
reason = "clk_core grant toggle from the window writer"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_load", "ring_alive"]
reason = "clk_ring load toggle and ring state from the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_data"]
reason = "clk_ring settings word, each bit synchronized and taken only when four successive samples agree"

[[crossing]]
scheme = "synchroniser"
from   = ["u_partition_reset.u_port_reset.*", "u_partition_reset.u_core_reset.*"]
reason = "reset state of one domain seen by the other through win_alive and the FIFO alive flags"

[[crossing]]
scheme = "synchroniser"
from   = ["u_window_fifo.write_gray", "u_schedule_fifo.write_gray", "u_schedule_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_window_fifo.gen_word*", "u_schedule_fifo.storage*"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["sched_data[48]", "sched_data[49]", "sched_data[50]", "sched_data[51]",
          "sched_data[52]", "sched_data[53]", "sched_data[54]", "sched_data[55]",
          "sched_data[56]", "sched_data[57]", "sched_data[58]", "sched_data[59]",
          "sched_data[60]", "sched_data[61]", "sched_data[62]", "sched_data[63]"]
reason = "the port field and the reserved bits of a schedule entry are used by the top's router; the partition stores the whole entry and reads only its start and tag"
