# ----------------------------------------------------------------------------
# seaway_part.toml  Sign-off configuration of the partition
# ----------------------------------------------------------------------------
include = "signoff/seaway_part.limits.toml"
design  = "designs/seaway_part.json"

[vars]
build = "build"

[files]
synth = "$build/seaway_part/synth/seaway_part.v"
def   = "$build/seaway_part/final/seaway_part.def"
gds   = "$build/seaway_part/final/seaway_part.gds"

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
