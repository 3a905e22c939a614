# ----------------------------------------------------------------------------
# flat_design.tcl  Both routed levels linked for timing
# ----------------------------------------------------------------------------

# The partition's routed netlist replaces its timing view, so every path
# runs through both levels' cells, and each copy takes the partition's
# parasitics under its own instance name.
foreach library [regexp -all -inline {\S+} $::env(REPORT_LIBS)] {
    read_liberty $library
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design seaway

# The parasitics come before the constraints, because the port budgets take
# their reference from the registers' mean clock arrival when the SDC is read.
read_spef $::env(FLAT_TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == seaway_part" *] {get_full_name $cell}]]
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
}
puts "flat: [llength $partitions] partitions annotated, [llength [get_cells -hierarchical *]] cells"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The memories have a typical view only, so they take the partition's wider
# derate here too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram*}]
