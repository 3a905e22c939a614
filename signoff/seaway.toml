# ----------------------------------------------------------------------------
# seaway.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/seaway.limits.toml", "signoff/seaway_bumps.toml"]
design  = "design.json"

# The partition's timing views and GDS come from its own back end. The top
# reads its LEF cut back to the outline, and writes the typical view itself.
[vars]
build      = "build"
part_build = "build/seaway_part"
part_views = "build/seaway_part/views"
top_views  = "build/seaway/views_final"

[files]
synth = "$build/seaway/synth/seaway.v"
def   = "$build/seaway/final/seaway.def"
gds   = "$build/seaway/final/seaway.gds"

# ============================================================================
# Modes
# ============================================================================

# The SDC picks its mode from SIGNOFF_MODE.
[[mode]]
name = "func"
sdc  = ["constraints/seaway.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/seaway.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/seaway.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/seaway.sdc"]

# ============================================================================
# Partition and memories
# ============================================================================

[[macro]]
name = "seaway_part"
lef  = "$top_views/seaway_part.lef"
gds  = "$part_build/final/seaway_part.gds"
lib  = { slow = "$part_views/seaway_part_slow.lib", typical = "$top_views/seaway_part_typical.lib", fast = "$part_views/seaway_part_fast.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ============================================================================
# Power
# ============================================================================

# The bumps' feed points (power.sources) stand in signoff/seaway_bumps.toml,
# which the floorplan writes.
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_64x256 = 2.5, fakeram7_128x64 = 1.5 }
