# ----------------------------------------------------------------------------
# layout_stage.tcl  Runs one layout stage with its hooks
# ----------------------------------------------------------------------------

set stage $::env(STAGE)
set hook_dir [file join [file dirname [file normalize [info script]]] hooks]

# A stage script calls stage_hook at fixed points. A hook file for that point
# (hooks/STAGE.POINT.tcl) holds this tool's own commands.
proc stage_hook {point} {
    set hook [file join $::hook_dir $::stage.$point.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

set_thread_count $::env(THREADS)
source $::env(STAGE_SCRIPT)
