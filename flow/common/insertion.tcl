# ----------------------------------------------------------------------------
# insertion.tcl  Mean clock insertion of a partition's registers
# ----------------------------------------------------------------------------

# The top balances its trunk against the mean arrival at a partition's
# registers, which is where the port budgets count from. The timing view
# carries only the earliest and the latest register, so the mean is written
# beside it, midway between early and late as the budgets take it.
proc write_insertion {file_name} {
    set arrivals {}
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 3 [get_full_name $pin]}
        if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    if {![llength $arrivals]} {
        error "insertion: no register arrival of clk"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set channel [open $file_name w]
    puts $channel [format "registers %d" [llength $arrivals]]
    puts $channel [format "mean_ps %.1f" $mean]
    close $channel
    puts [format "insertion: %d registers, mean %.1f ps" [llength $arrivals] $mean]
}
