# ----------------------------------------------------------------------------
# finish.tcl  Routed partition checks, parasitics and hand-off files
# ----------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set final   $build/final
set reports $build/reports

source flow/common/read_kit.tcl
read_db $build/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
stage_hook constraints

# ============================================================================
# Checks
# ============================================================================

check_placement -verbose
check_antennas -report_file $reports/final_antennas.txt
stage_hook end

# ============================================================================
# Hand-off files
# ============================================================================

# The layout is written before extraction, which drops the router's
# patches from the database.
file mkdir $final
write_db $build/5_finish.odb
write_def $final/seaway_part.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $final/seaway_part.v
write_sdc $final/seaway_part.sdc

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/seaway_part.spef
