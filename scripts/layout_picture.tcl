# ----------------------------------------------------------------------------
# layout_picture.tcl  PNG of a level's DEF
# ----------------------------------------------------------------------------

foreach lef [regexp -all -inline {\S+} "$::env(TECH_LEF) $::env(CELL_LEFS)"] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
