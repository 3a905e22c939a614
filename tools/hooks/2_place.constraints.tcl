# ----------------------------------------------------------------------------
# 2_place.constraints.tcl  Repair settings and wire estimates of the top
# ----------------------------------------------------------------------------

# At the top, estimates follow the platform's extraction rules, which keeps
# a trunk's arrival within about 15 ps of the extracted layout, where the
# platform's layer values put it up to 57 ps late.
if {$::env(LEVEL) eq "seaway"} {
    set_opt_config -close_reachable 1
    set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
}
