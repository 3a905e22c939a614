# ----------------------------------------------------------------------------
# seaway_part.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/seaway_part.limits.toml"
design  = "designs/seaway_part.json"

# The gate-level run of rls_long (300 updates of one subband) takes about
# 15 minutes of the 20 allowed with the machine to itself, and timed out with
# the machine shared, so every time-out is doubled.
patience = 2

[vars]
build = "build"

[files]
synth = "$build/seaway_part/synth/seaway_part.v"
def   = "$build/seaway_part/final/seaway_part.def"
gds   = "$build/seaway_part/final/seaway_part.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/seaway_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seaway_part.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/seaway_part.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/seaway_part.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# A register stands at every port, so the top's link owns 72% of the cycle
# and the partition the rest. Scan ports get half the period, as at the top.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ============================================================================
# Scan
# ============================================================================

# The scan flops are swapped in after the floorplan and the chains stitched
# after the first global placement, so the synthesized netlist has neither.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in placement order by the layout flow"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain starts with a lockup latch against the skew of the hierarchy in shift"

# The partition has no clock gate and no asynchronous clear for test_mode to
# hold, but keeps the port so that its scan interface is the top's.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "no logic of the partition depends on test mode"

# ============================================================================
# Memories
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.5, fakeram7_128x64 = 1.5 }
