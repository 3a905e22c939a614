# ----------------------------------------------------------------------------
# 4_route.repair.tcl  Timing repair on routed wires
# ----------------------------------------------------------------------------

# Setup and hold at both corners, routed and extracted again after each
# round. Every net is extracted exactly, as in the final extraction.
#
# The partition keeps 8 ps of hold in hand, because sign-off times one corner
# a session and read its input hold 5 ps worse than this two-corner session.
# At the top that margin padded the scan chains past the hold-buffer limit,
# so the top keeps 3 ps.
if {$::env(LEVEL) eq "seaway"} {
    set hold_margin 3
} else {
    set hold_margin 8
}
repair_routed_timing -setup_margin 5 -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -exact]
