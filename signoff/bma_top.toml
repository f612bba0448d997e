# ==============================================================================
# bma_top.toml : top level sign-off configuration
# ==============================================================================

include = "signoff/bma_top.limits.toml"
design  = "design.json"

# The constraint audit traces each of the 3,242 inputs over all 27,752
# endpoints on one thread and took up to 56.3 minutes (run 40). Three times
# the 60-minute time-out leaves it at 31% of 180 minutes, and at 39% on a
# machine 25% slower (run 42).
patience = 3

[files]
synth = "build/bma_top/1_synth.v"
def   = "build/bma_top/final.def"
gds   = "build/bma_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func_full"
sdc  = ["constraints/bma_top/func_full.sdc"]

[[mode]]
name = "func_reduced"
sdc  = ["constraints/bma_top/func_reduced.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/bma_top/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["scan_in"]
modes     = ["scan_shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_out"]
modes      = ["scan_shift"]
output_pct = [0.0, 50.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "bma_port"
lef  = "build/bma_port/bma_port.lef"
gds  = "build/bma_port/final.gds"
lib  = { slow = "build/bma_port/bma_port_SS.lib", typical = "build/bma_port/bma_port_TT.lib", fast = "build/bma_port/bma_port_FF.lib" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each bump is a 16 um pad on one M9 strap, fed at both ends and the middle of
# the strap under it. Each rail has a bump every 40 um in both directions, and
# the VSS array sits halfway between the VDD bumps. The VSS array ends 35 um
# short of the east edge, where the east bus stage dropped 2.67% once the
# partitions' current was counted, so it has a last column at x = 485.08 um.
[power]
sources.VDD = [
    ["M9", 8.28, 12.0], ["M9", 8.28, 20.0], ["M9", 8.28, 28.0], ["M9", 48.28, 12.0],
    ["M9", 48.28, 20.0], ["M9", 48.28, 28.0], ["M9", 88.28, 12.0], ["M9", 88.28, 20.0],
    ["M9", 88.28, 28.0], ["M9", 128.28, 12.0], ["M9", 128.28, 20.0], ["M9", 128.28, 28.0],
    ["M9", 168.28, 12.0], ["M9", 168.28, 20.0], ["M9", 168.28, 28.0], ["M9", 208.28, 12.0],
    ["M9", 208.28, 20.0], ["M9", 208.28, 28.0], ["M9", 248.28, 12.0], ["M9", 248.28, 20.0],
    ["M9", 248.28, 28.0], ["M9", 288.28, 12.0], ["M9", 288.28, 20.0], ["M9", 288.28, 28.0],
    ["M9", 328.28, 12.0], ["M9", 328.28, 20.0], ["M9", 328.28, 28.0], ["M9", 368.28, 12.0],
    ["M9", 368.28, 20.0], ["M9", 368.28, 28.0], ["M9", 408.28, 12.0], ["M9", 408.28, 20.0],
    ["M9", 408.28, 28.0], ["M9", 448.28, 12.0], ["M9", 448.28, 20.0], ["M9", 448.28, 28.0],
    ["M9", 488.28, 12.0], ["M9", 488.28, 20.0], ["M9", 488.28, 28.0], ["M9", 8.28, 52.0],
    ["M9", 8.28, 60.0], ["M9", 8.28, 68.0], ["M9", 48.28, 52.0], ["M9", 48.28, 60.0],
    ["M9", 48.28, 68.0], ["M9", 88.28, 52.0], ["M9", 88.28, 60.0], ["M9", 88.28, 68.0],
    ["M9", 128.28, 52.0], ["M9", 128.28, 60.0], ["M9", 128.28, 68.0], ["M9", 168.28, 52.0],
    ["M9", 168.28, 60.0], ["M9", 168.28, 68.0], ["M9", 208.28, 52.0], ["M9", 208.28, 60.0],
    ["M9", 208.28, 68.0], ["M9", 248.28, 52.0], ["M9", 248.28, 60.0], ["M9", 248.28, 68.0],
    ["M9", 288.28, 52.0], ["M9", 288.28, 60.0], ["M9", 288.28, 68.0], ["M9", 328.28, 52.0],
    ["M9", 328.28, 60.0], ["M9", 328.28, 68.0], ["M9", 368.28, 52.0], ["M9", 368.28, 60.0],
    ["M9", 368.28, 68.0], ["M9", 408.28, 52.0], ["M9", 408.28, 60.0], ["M9", 408.28, 68.0],
    ["M9", 448.28, 52.0], ["M9", 448.28, 60.0], ["M9", 448.28, 68.0], ["M9", 488.28, 52.0],
    ["M9", 488.28, 60.0], ["M9", 488.28, 68.0], ["M9", 8.28, 92.0], ["M9", 8.28, 100.0],
    ["M9", 8.28, 108.0], ["M9", 48.28, 92.0], ["M9", 48.28, 100.0], ["M9", 48.28, 108.0],
    ["M9", 88.28, 92.0], ["M9", 88.28, 100.0], ["M9", 88.28, 108.0], ["M9", 128.28, 92.0],
    ["M9", 128.28, 100.0], ["M9", 128.28, 108.0], ["M9", 168.28, 92.0], ["M9", 168.28, 100.0],
    ["M9", 168.28, 108.0], ["M9", 208.28, 92.0], ["M9", 208.28, 100.0], ["M9", 208.28, 108.0],
    ["M9", 248.28, 92.0], ["M9", 248.28, 100.0], ["M9", 248.28, 108.0], ["M9", 288.28, 92.0],
    ["M9", 288.28, 100.0], ["M9", 288.28, 108.0], ["M9", 328.28, 92.0], ["M9", 328.28, 100.0],
    ["M9", 328.28, 108.0], ["M9", 368.28, 92.0], ["M9", 368.28, 100.0], ["M9", 368.28, 108.0],
    ["M9", 408.28, 92.0], ["M9", 408.28, 100.0], ["M9", 408.28, 108.0], ["M9", 448.28, 92.0],
    ["M9", 448.28, 100.0], ["M9", 448.28, 108.0], ["M9", 488.28, 92.0], ["M9", 488.28, 100.0],
    ["M9", 488.28, 108.0], ["M9", 8.28, 132.0], ["M9", 8.28, 140.0], ["M9", 8.28, 148.0],
    ["M9", 48.28, 132.0], ["M9", 48.28, 140.0], ["M9", 48.28, 148.0], ["M9", 88.28, 132.0],
    ["M9", 88.28, 140.0], ["M9", 88.28, 148.0], ["M9", 128.28, 132.0], ["M9", 128.28, 140.0],
    ["M9", 128.28, 148.0], ["M9", 168.28, 132.0], ["M9", 168.28, 140.0], ["M9", 168.28, 148.0],
    ["M9", 208.28, 132.0], ["M9", 208.28, 140.0], ["M9", 208.28, 148.0], ["M9", 248.28, 132.0],
    ["M9", 248.28, 140.0], ["M9", 248.28, 148.0], ["M9", 288.28, 132.0], ["M9", 288.28, 140.0],
    ["M9", 288.28, 148.0], ["M9", 328.28, 132.0], ["M9", 328.28, 140.0], ["M9", 328.28, 148.0],
    ["M9", 368.28, 132.0], ["M9", 368.28, 140.0], ["M9", 368.28, 148.0], ["M9", 408.28, 132.0],
    ["M9", 408.28, 140.0], ["M9", 408.28, 148.0], ["M9", 448.28, 132.0], ["M9", 448.28, 140.0],
    ["M9", 448.28, 148.0], ["M9", 488.28, 132.0], ["M9", 488.28, 140.0], ["M9", 488.28, 148.0],
    ["M9", 8.28, 172.0], ["M9", 8.28, 180.0], ["M9", 8.28, 188.0], ["M9", 48.28, 172.0],
    ["M9", 48.28, 180.0], ["M9", 48.28, 188.0], ["M9", 88.28, 172.0], ["M9", 88.28, 180.0],
    ["M9", 88.28, 188.0], ["M9", 128.28, 172.0], ["M9", 128.28, 180.0], ["M9", 128.28, 188.0],
    ["M9", 168.28, 172.0], ["M9", 168.28, 180.0], ["M9", 168.28, 188.0], ["M9", 208.28, 172.0],
    ["M9", 208.28, 180.0], ["M9", 208.28, 188.0], ["M9", 248.28, 172.0], ["M9", 248.28, 180.0],
    ["M9", 248.28, 188.0], ["M9", 288.28, 172.0], ["M9", 288.28, 180.0], ["M9", 288.28, 188.0],
    ["M9", 328.28, 172.0], ["M9", 328.28, 180.0], ["M9", 328.28, 188.0], ["M9", 368.28, 172.0],
    ["M9", 368.28, 180.0], ["M9", 368.28, 188.0], ["M9", 408.28, 172.0], ["M9", 408.28, 180.0],
    ["M9", 408.28, 188.0], ["M9", 448.28, 172.0], ["M9", 448.28, 180.0], ["M9", 448.28, 188.0],
    ["M9", 488.28, 172.0], ["M9", 488.28, 180.0], ["M9", 488.28, 188.0], ["M9", 8.28, 212.0],
    ["M9", 8.28, 220.0], ["M9", 8.28, 228.0], ["M9", 48.28, 212.0], ["M9", 48.28, 220.0],
    ["M9", 48.28, 228.0], ["M9", 88.28, 212.0], ["M9", 88.28, 220.0], ["M9", 88.28, 228.0],
    ["M9", 128.28, 212.0], ["M9", 128.28, 220.0], ["M9", 128.28, 228.0], ["M9", 168.28, 212.0],
    ["M9", 168.28, 220.0], ["M9", 168.28, 228.0], ["M9", 208.28, 212.0], ["M9", 208.28, 220.0],
    ["M9", 208.28, 228.0], ["M9", 248.28, 212.0], ["M9", 248.28, 220.0], ["M9", 248.28, 228.0],
    ["M9", 288.28, 212.0], ["M9", 288.28, 220.0], ["M9", 288.28, 228.0], ["M9", 328.28, 212.0],
    ["M9", 328.28, 220.0], ["M9", 328.28, 228.0], ["M9", 368.28, 212.0], ["M9", 368.28, 220.0],
    ["M9", 368.28, 228.0], ["M9", 408.28, 212.0], ["M9", 408.28, 220.0], ["M9", 408.28, 228.0],
    ["M9", 448.28, 212.0], ["M9", 448.28, 220.0], ["M9", 448.28, 228.0], ["M9", 488.28, 212.0],
    ["M9", 488.28, 220.0], ["M9", 488.28, 228.0], ["M9", 8.28, 252.0], ["M9", 8.28, 260.0],
    ["M9", 8.28, 268.0], ["M9", 48.28, 252.0], ["M9", 48.28, 260.0], ["M9", 48.28, 268.0],
    ["M9", 88.28, 252.0], ["M9", 88.28, 260.0], ["M9", 88.28, 268.0], ["M9", 128.28, 252.0],
    ["M9", 128.28, 260.0], ["M9", 128.28, 268.0], ["M9", 168.28, 252.0], ["M9", 168.28, 260.0],
    ["M9", 168.28, 268.0], ["M9", 208.28, 252.0], ["M9", 208.28, 260.0], ["M9", 208.28, 268.0],
    ["M9", 248.28, 252.0], ["M9", 248.28, 260.0], ["M9", 248.28, 268.0], ["M9", 288.28, 252.0],
    ["M9", 288.28, 260.0], ["M9", 288.28, 268.0], ["M9", 328.28, 252.0], ["M9", 328.28, 260.0],
    ["M9", 328.28, 268.0], ["M9", 368.28, 252.0], ["M9", 368.28, 260.0], ["M9", 368.28, 268.0],
    ["M9", 408.28, 252.0], ["M9", 408.28, 260.0], ["M9", 408.28, 268.0], ["M9", 448.28, 252.0],
    ["M9", 448.28, 260.0], ["M9", 448.28, 268.0], ["M9", 488.28, 252.0], ["M9", 488.28, 260.0],
    ["M9", 488.28, 268.0], ["M9", 8.28, 292.0], ["M9", 8.28, 300.0], ["M9", 8.28, 308.0],
    ["M9", 48.28, 292.0], ["M9", 48.28, 300.0], ["M9", 48.28, 308.0], ["M9", 88.28, 292.0],
    ["M9", 88.28, 300.0], ["M9", 88.28, 308.0], ["M9", 128.28, 292.0], ["M9", 128.28, 300.0],
    ["M9", 128.28, 308.0], ["M9", 168.28, 292.0], ["M9", 168.28, 300.0], ["M9", 168.28, 308.0],
    ["M9", 208.28, 292.0], ["M9", 208.28, 300.0], ["M9", 208.28, 308.0], ["M9", 248.28, 292.0],
    ["M9", 248.28, 300.0], ["M9", 248.28, 308.0], ["M9", 288.28, 292.0], ["M9", 288.28, 300.0],
    ["M9", 288.28, 308.0], ["M9", 328.28, 292.0], ["M9", 328.28, 300.0], ["M9", 328.28, 308.0],
    ["M9", 368.28, 292.0], ["M9", 368.28, 300.0], ["M9", 368.28, 308.0], ["M9", 408.28, 292.0],
    ["M9", 408.28, 300.0], ["M9", 408.28, 308.0], ["M9", 448.28, 292.0], ["M9", 448.28, 300.0],
    ["M9", 448.28, 308.0], ["M9", 488.28, 292.0], ["M9", 488.28, 300.0], ["M9", 488.28, 308.0],
]
sources.VSS = [
    ["M9", 25.08, 32.0], ["M9", 25.08, 40.0], ["M9", 25.08, 48.0], ["M9", 65.08, 32.0],
    ["M9", 65.08, 40.0], ["M9", 65.08, 48.0], ["M9", 105.08, 32.0], ["M9", 105.08, 40.0],
    ["M9", 105.08, 48.0], ["M9", 145.08, 32.0], ["M9", 145.08, 40.0], ["M9", 145.08, 48.0],
    ["M9", 185.08, 32.0], ["M9", 185.08, 40.0], ["M9", 185.08, 48.0], ["M9", 225.08, 32.0],
    ["M9", 225.08, 40.0], ["M9", 225.08, 48.0], ["M9", 265.08, 32.0], ["M9", 265.08, 40.0],
    ["M9", 265.08, 48.0], ["M9", 305.08, 32.0], ["M9", 305.08, 40.0], ["M9", 305.08, 48.0],
    ["M9", 345.08, 32.0], ["M9", 345.08, 40.0], ["M9", 345.08, 48.0], ["M9", 385.08, 32.0],
    ["M9", 385.08, 40.0], ["M9", 385.08, 48.0], ["M9", 425.08, 32.0], ["M9", 425.08, 40.0],
    ["M9", 425.08, 48.0], ["M9", 465.08, 32.0], ["M9", 465.08, 40.0], ["M9", 465.08, 48.0],
    ["M9", 25.08, 72.0], ["M9", 25.08, 80.0], ["M9", 25.08, 88.0], ["M9", 65.08, 72.0],
    ["M9", 65.08, 80.0], ["M9", 65.08, 88.0], ["M9", 105.08, 72.0], ["M9", 105.08, 80.0],
    ["M9", 105.08, 88.0], ["M9", 145.08, 72.0], ["M9", 145.08, 80.0], ["M9", 145.08, 88.0],
    ["M9", 185.08, 72.0], ["M9", 185.08, 80.0], ["M9", 185.08, 88.0], ["M9", 225.08, 72.0],
    ["M9", 225.08, 80.0], ["M9", 225.08, 88.0], ["M9", 265.08, 72.0], ["M9", 265.08, 80.0],
    ["M9", 265.08, 88.0], ["M9", 305.08, 72.0], ["M9", 305.08, 80.0], ["M9", 305.08, 88.0],
    ["M9", 345.08, 72.0], ["M9", 345.08, 80.0], ["M9", 345.08, 88.0], ["M9", 385.08, 72.0],
    ["M9", 385.08, 80.0], ["M9", 385.08, 88.0], ["M9", 425.08, 72.0], ["M9", 425.08, 80.0],
    ["M9", 425.08, 88.0], ["M9", 465.08, 72.0], ["M9", 465.08, 80.0], ["M9", 465.08, 88.0],
    ["M9", 25.08, 112.0], ["M9", 25.08, 120.0], ["M9", 25.08, 128.0], ["M9", 65.08, 112.0],
    ["M9", 65.08, 120.0], ["M9", 65.08, 128.0], ["M9", 105.08, 112.0], ["M9", 105.08, 120.0],
    ["M9", 105.08, 128.0], ["M9", 145.08, 112.0], ["M9", 145.08, 120.0], ["M9", 145.08, 128.0],
    ["M9", 185.08, 112.0], ["M9", 185.08, 120.0], ["M9", 185.08, 128.0], ["M9", 225.08, 112.0],
    ["M9", 225.08, 120.0], ["M9", 225.08, 128.0], ["M9", 265.08, 112.0], ["M9", 265.08, 120.0],
    ["M9", 265.08, 128.0], ["M9", 305.08, 112.0], ["M9", 305.08, 120.0], ["M9", 305.08, 128.0],
    ["M9", 345.08, 112.0], ["M9", 345.08, 120.0], ["M9", 345.08, 128.0], ["M9", 385.08, 112.0],
    ["M9", 385.08, 120.0], ["M9", 385.08, 128.0], ["M9", 425.08, 112.0], ["M9", 425.08, 120.0],
    ["M9", 425.08, 128.0], ["M9", 465.08, 112.0], ["M9", 465.08, 120.0], ["M9", 465.08, 128.0],
    ["M9", 25.08, 152.0], ["M9", 25.08, 160.0], ["M9", 25.08, 168.0], ["M9", 65.08, 152.0],
    ["M9", 65.08, 160.0], ["M9", 65.08, 168.0], ["M9", 105.08, 152.0], ["M9", 105.08, 160.0],
    ["M9", 105.08, 168.0], ["M9", 145.08, 152.0], ["M9", 145.08, 160.0], ["M9", 145.08, 168.0],
    ["M9", 185.08, 152.0], ["M9", 185.08, 160.0], ["M9", 185.08, 168.0], ["M9", 225.08, 152.0],
    ["M9", 225.08, 160.0], ["M9", 225.08, 168.0], ["M9", 265.08, 152.0], ["M9", 265.08, 160.0],
    ["M9", 265.08, 168.0], ["M9", 305.08, 152.0], ["M9", 305.08, 160.0], ["M9", 305.08, 168.0],
    ["M9", 345.08, 152.0], ["M9", 345.08, 160.0], ["M9", 345.08, 168.0], ["M9", 385.08, 152.0],
    ["M9", 385.08, 160.0], ["M9", 385.08, 168.0], ["M9", 425.08, 152.0], ["M9", 425.08, 160.0],
    ["M9", 425.08, 168.0], ["M9", 465.08, 152.0], ["M9", 465.08, 160.0], ["M9", 465.08, 168.0],
    ["M9", 25.08, 192.0], ["M9", 25.08, 200.0], ["M9", 25.08, 208.0], ["M9", 65.08, 192.0],
    ["M9", 65.08, 200.0], ["M9", 65.08, 208.0], ["M9", 105.08, 192.0], ["M9", 105.08, 200.0],
    ["M9", 105.08, 208.0], ["M9", 145.08, 192.0], ["M9", 145.08, 200.0], ["M9", 145.08, 208.0],
    ["M9", 185.08, 192.0], ["M9", 185.08, 200.0], ["M9", 185.08, 208.0], ["M9", 225.08, 192.0],
    ["M9", 225.08, 200.0], ["M9", 225.08, 208.0], ["M9", 265.08, 192.0], ["M9", 265.08, 200.0],
    ["M9", 265.08, 208.0], ["M9", 305.08, 192.0], ["M9", 305.08, 200.0], ["M9", 305.08, 208.0],
    ["M9", 345.08, 192.0], ["M9", 345.08, 200.0], ["M9", 345.08, 208.0], ["M9", 385.08, 192.0],
    ["M9", 385.08, 200.0], ["M9", 385.08, 208.0], ["M9", 425.08, 192.0], ["M9", 425.08, 200.0],
    ["M9", 425.08, 208.0], ["M9", 465.08, 192.0], ["M9", 465.08, 200.0], ["M9", 465.08, 208.0],
    ["M9", 25.08, 232.0], ["M9", 25.08, 240.0], ["M9", 25.08, 248.0], ["M9", 65.08, 232.0],
    ["M9", 65.08, 240.0], ["M9", 65.08, 248.0], ["M9", 105.08, 232.0], ["M9", 105.08, 240.0],
    ["M9", 105.08, 248.0], ["M9", 145.08, 232.0], ["M9", 145.08, 240.0], ["M9", 145.08, 248.0],
    ["M9", 185.08, 232.0], ["M9", 185.08, 240.0], ["M9", 185.08, 248.0], ["M9", 225.08, 232.0],
    ["M9", 225.08, 240.0], ["M9", 225.08, 248.0], ["M9", 265.08, 232.0], ["M9", 265.08, 240.0],
    ["M9", 265.08, 248.0], ["M9", 305.08, 232.0], ["M9", 305.08, 240.0], ["M9", 305.08, 248.0],
    ["M9", 345.08, 232.0], ["M9", 345.08, 240.0], ["M9", 345.08, 248.0], ["M9", 385.08, 232.0],
    ["M9", 385.08, 240.0], ["M9", 385.08, 248.0], ["M9", 425.08, 232.0], ["M9", 425.08, 240.0],
    ["M9", 425.08, 248.0], ["M9", 465.08, 232.0], ["M9", 465.08, 240.0], ["M9", 465.08, 248.0],
    ["M9", 25.08, 272.0], ["M9", 25.08, 280.0], ["M9", 25.08, 288.0], ["M9", 65.08, 272.0],
    ["M9", 65.08, 280.0], ["M9", 65.08, 288.0], ["M9", 105.08, 272.0], ["M9", 105.08, 280.0],
    ["M9", 105.08, 288.0], ["M9", 145.08, 272.0], ["M9", 145.08, 280.0], ["M9", 145.08, 288.0],
    ["M9", 185.08, 272.0], ["M9", 185.08, 280.0], ["M9", 185.08, 288.0], ["M9", 225.08, 272.0],
    ["M9", 225.08, 280.0], ["M9", 225.08, 288.0], ["M9", 265.08, 272.0], ["M9", 265.08, 280.0],
    ["M9", 265.08, 288.0], ["M9", 305.08, 272.0], ["M9", 305.08, 280.0], ["M9", 305.08, 288.0],
    ["M9", 345.08, 272.0], ["M9", 345.08, 280.0], ["M9", 345.08, 288.0], ["M9", 385.08, 272.0],
    ["M9", 385.08, 280.0], ["M9", 385.08, 288.0], ["M9", 425.08, 272.0], ["M9", 425.08, 280.0],
    ["M9", 425.08, 288.0], ["M9", 465.08, 272.0], ["M9", 465.08, 280.0], ["M9", 465.08, 288.0],
    ["M9", 485.08, 32.0], ["M9", 485.08, 40.0], ["M9", 485.08, 48.0], ["M9", 485.08, 72.0],
    ["M9", 485.08, 80.0], ["M9", 485.08, 88.0], ["M9", 485.08, 112.0], ["M9", 485.08, 120.0],
    ["M9", 485.08, 128.0], ["M9", 485.08, 152.0], ["M9", 485.08, 160.0], ["M9", 485.08, 168.0],
    ["M9", 485.08, 192.0], ["M9", 485.08, 200.0], ["M9", 485.08, 208.0], ["M9", 485.08, 232.0],
    ["M9", 485.08, 240.0], ["M9", 485.08, 248.0], ["M9", 485.08, 272.0], ["M9", 485.08, 280.0],
    ["M9", 485.08, 288.0],
]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Each partition is seen through its timing view, which relates its core pins
# to clk_core and clk_scan and its port pins to every port clock. The entries
# that name partition pins therefore come first. The synchronizers behind those
# pins are checked by the partition's own sign-off.

[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.win_alive"]
to     = ["u_reset.gen_port[*].u_port_alive_ring.gen_bit[*].u_sync"]
reason = "partition state into the ring domain, for the event counters"

[[crossing]]
scheme = "other"
from   = ["u_port*.win_data", "u_port*.win_valid", "u_port*.win_first", "u_port*.win_last", "u_port*.win_alive", "u_port*.sched_ready"]
to     = ["gen_port[*].u_writer.*", "u_router.*"]
reason = "registered on clk_core in the partition; its view adds clk_scan only because its core clock mux passes clk_scan in scan_shift"

[[crossing]]
scheme = "other"
from   = ["u_router.port_data", "u_router.port_valid"]
to     = ["u_port*.sched_data", "u_port*.sched_valid"]
reason = "clk_core schedule entries into the clk_core write side of the partition schedule FIFO"

[[crossing]]
scheme = "other"
from   = ["gen_port[*].u_writer.win_grant"]
to     = ["u_port*.win_grant"]
reason = "grant toggle into the synchronizer of the partition grant receiver"

[[crossing]]
scheme = "other"
from   = ["u_ring.cfg_data", "u_ring.cfg_load", "u_ring.ring_alive"]
to     = ["u_port*.cfg_data", "u_port*.cfg_load", "u_port*.ring_alive"]
reason = "configuration into the partition, where cfg_data, cfg_load and ring_alive meet synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_port0_n", "rst_port1_n", "rst_port2_n", "rst_port3_n"]
to     = ["u_port*.rst_core_n", "u_port*.rst_port_n"]
reason = "resets into the partition reset synchronizers and port clock mux"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_port*.scan_in"]
reason = "scan chain inputs, which carry data only in scan_shift"

[[crossing]]
scheme = "other"
from   = ["rate_sel"]
reason = "static rate select, passed to the partition clock muxes, which synchronize it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_port*.stat_event"]
reason = "partition event toggles, at least 32 port cycles apart, into the ring event counters"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_ring_n", "rst_port0_n", "rst_port1_n", "rst_port2_n", "rst_port3_n"]
reason = "asynchronous resets, released through the top reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_load", "u_ring.ring_alive"]
reason = "clk_ring load toggle and ring state into the core configuration copy"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.mu0_ring", "u_ring.lambda_shift_ring"]
reason = "clk_ring settings word into the core copy, each bit synchronized and taken only when four successive samples agree"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_discard_source.event_toggle"]
reason = "rate-limited router discard toggle from clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_statistics.request", "u_ring.u_statistics.acknowledge"]
reason = "statistics snapshot handshake between clk_core and clk_ring"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_statistics.hold"]
reason = "snapshot held while its request toggle is synchronized"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
