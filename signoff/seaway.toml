# ----------------------------------------------------------------------------
# seaway.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/seaway.limits.toml"
design  = "design.json"

[vars]
build = "build"

[files]
synth = "$build/seaway/synth/seaway.v"
def   = "$build/seaway/final/seaway.def"
gds   = "$build/seaway/final/seaway.gds"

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
