# ----------------------------------------------------------------------------
# seaway.toml  Sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/seaway.limits.toml", "signoff/seaway_bumps.toml"]
design  = "design.json"

# The gate-level run of rls_long timed out at 20 minutes with the machine
# shared (S23), and every later run of that netlist was then skipped, so
# every time-out is doubled, as at the partition.
patience = 2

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
# Port budgets
# ============================================================================

# The locked limits give the interfaces in function, capture and BIST and the
# scan ports in shift. The SDC keeps the same budgets in shift, where all
# clocks run at 5 ns, and times the scan ports at half the core period in the
# other modes, where scan_en holds them out of every capture.
[[timing.port]]
name      = "tone_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tone_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "obs_*"
modes     = ["shift"]
input_ns  = [0.0, 0.292]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "tap_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "capture", "bist"]
input_ns  = [0.0, 0.4165]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["func", "capture", "bist"]
output_ns = [0.0, 0.4165]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
reason = "a lockup latch starts each chain and stands wherever a chain changes clock, against the skew between domains in shift"

# The MAC's partial products are a two-level array of words. The netlist
# names their flops low1[p][c][bit] and the RTL reader low1[p][bit], so they
# pair by their logic alone. The equivalence checker proves the synthesized
# top equal to the RTL with every register free.
[[retimed]]
registers = ["u_solver.u_core.u_mac.low1*"]
reason    = "renamed per dimension by synthesis, proved equal to the RTL by the equivalence checker"

# ============================================================================
# Clock and reset crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.request", "u_regs.acknowledge", "u_tap.bist_request", "u_bist.tap_acknowledge", "u_bist.busy", "u_bist.done", "u_bist.fail", "u_core_reset.stage"]
reason = "request and acknowledge of the APB and TAP handshakes, the BIST status, and the core reset as the APB bridge sees it, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.request_address", "u_apb.request_data", "u_apb.request_write", "u_regs.response_data", "u_regs.response_error"]
reason = "request fields are held from the request until the acknowledge falls, and the response from the acknowledge until the request falls"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage", "u_port_reset.stage", "u_collector_reset.stage"]
modes  = ["func", "bist"]
reason = "the core reset asserts asynchronously and is released through its synchronizers"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.stage"]
modes  = ["func", "bist"]
reason = "the APB reset asserts asynchronously and is released through its synchronizer"

# IEEE 1149.1 lets TRST clear the TAP with TCK stopped, so trst_n has no
# synchronizer. Its release must come with TMS high or half a TCK period
# before the next rising edge, which the SDC bounds.
[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.state", "u_tap.instruction", "u_tap.tdo_enable", "u_tap.bist_request"]
modes  = ["func", "bist"]
reason = "TAP reset clears four TAP registers directly with TCK stopped, and is released with TMS high"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["scan_lockup_*", "u_part*.scan_in"]
reason = "scan inputs are captured only in shift, since scan_en deselects them at every flop in the other modes and the lockup latches feed only scan inputs"

# ============================================================================
# Power
# ============================================================================

# The memories sit inside the partitions, so only the partition is a macro of
# this layout. Each instance counts with 92.7 mW, the power_mw of the
# partition's own sign-off run (power check on the workload, typical corner,
# layout of RTL 6fc9c80): 70.2 mW of its cells and memories' Liberty plus the
# memories' macro_mw of signoff/seaway_part.toml.
# The bumps' feed points (power.sources) stand in signoff/seaway_bumps.toml,
# which the floorplan writes.
[power]
macro_mw = { seaway_part = 92.7 }
