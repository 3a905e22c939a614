# ----------------------------------------------------------------------------
# image.tcl  Picture of the placed top
# ----------------------------------------------------------------------------

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS) $::env(PART_LEF)"] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Cells, partitions and the M9 straps. The lower layers would hide the cells
# at this scale.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.25 {*}$options [file normalize $::env(IMAGE_PNG)]
