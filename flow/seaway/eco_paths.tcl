# ----------------------------------------------------------------------------
# eco_paths.tcl  Routed paths for the hold-cell ECO, one corner
# ----------------------------------------------------------------------------

# At the slow corner: the full setup paths of every end within the margin.
# At the fast corner: the full hold paths of the ends listed by the slow run.
# Both read the two routed levels linked flat, because the partition's
# timing views pass tone_in and tone_out ends that the flat paths fail.

set corner $::env(REPORT_CORNER)

source flow/seaway/flat_design.tcl

if {$corner eq "slow"} {
    report_checks -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN) -digits 1 > $::env(ECO_PATHS)
} else {
    set channel [open $::env(ECO_ENDS)]
    set ends [lsearch -all -inline -not [split [read $channel] \n] ""]
    close $channel
    set output [open $::env(ECO_PATHS) w]
    close $output
    foreach end $ends {
        report_checks -path_delay min -to [get_pins $end] -digits 1 >> $::env(ECO_PATHS)
    }
}
