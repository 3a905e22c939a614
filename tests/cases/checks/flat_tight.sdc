# ----------------------------------------------------------------------------
# flat_tight.sdc  Top constraints with margins no layout meets
# ----------------------------------------------------------------------------

# The top's own constraints with 500 ps more uncertainty for setup and hold,
# so that the flat timing check must fail on both.
source constraints/seaway.sdc

set_clock_uncertainty -setup 525 [all_clocks]
set_clock_uncertainty -hold 508 [all_clocks]
