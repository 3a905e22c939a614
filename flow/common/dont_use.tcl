# ----------------------------------------------------------------------------
# dont_use.tcl  Cells that placement and repair must not add
# ----------------------------------------------------------------------------

# The fractional drives crowd the lower metals, and the sequential cells come
# only from synthesis, the scan swap and the chain stitching.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL* DFF*
}
