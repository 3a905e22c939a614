# ----------------------------------------------------------------------------
# seaway_part.sdc  Partition constraints in every mode
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

# ============================================================================
# Mode
# ============================================================================

# Sign-off names the mode. The layout flow uses place, which times func with
# scan_en and test_mode left free, so that shift paths also get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
} else {
    set sdc_mode func
}

if {$sdc_mode eq "shift"} {
    set core_period 5000
} else {
    set core_period 833
}

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram*}]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Test controls
# ============================================================================

switch -- $sdc_mode {
    func {
        # test logic stays off in function
        set_case_analysis 0 [get_ports test_mode]
        # scan stays off in function
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # test logic is on in shift
        set_case_analysis 1 [get_ports test_mode]
        # chains shift on every flop
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # test logic is on in capture
        set_case_analysis 1 [get_ports test_mode]
        # flops capture functional data
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # test logic stays off in BIST
        set_case_analysis 0 [get_ports test_mode]
        # scan stays off in BIST
        set_case_analysis 0 [get_ports scan_en]
        # Every wrapper takes its macro's ports from the BIST collar.
        set_case_analysis 1 [get_ports bist_en]
    }
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# A register stands at every partition input and output, so the top's link
# takes 72% of the cycle (600 ps at 833 ps). The partition keeps 208 ps after
# uncertainty for the port buffer, the wire to the port register and setup.
set link_share [expr {round($core_period * 0.72)}]

# The layout flow times the ports against a reference register of its own
# choosing and on its own extraction, and read port paths up to 12 ps better
# than sign-off. It keeps 8 ps in hand for setup, and hold repair keeps its
# own margin.
if {$sdc_mode eq "place"} {
    set port_margin 8
} else {
    set port_margin 0
}

set link_inputs [get_ports {
    rst_n
    tin_valid tin_data* tin_first tin_subband* tin_probe
    tout_credit
    cin_*
    cup_rd*
    obs_*
    bist_en bist_op* bist_group* bist_addr* bist_data
    cfg_*
}]
set link_outputs [get_ports {
    tin_credit
    tout_valid tout_data* tout_first
    cup_req* cup_valid cup_data*
    bist_fail*
    evt_* init_busy idle
}]

# ----------------------------------------------------------------------------
# Tone, coefficient, observation, BIST and settings links
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max [expr {$link_share + $port_margin}] $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max [expr {$link_share + $port_margin}] $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Half the period, as at the top: 2.5 ns in shift. In the other modes the
# chains carry nothing, and half the period keeps their ends out of the way.
set scan_share [expr {round($core_period / 2.0)}]
set_input_delay {*}$outside -max $scan_share [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

if {$sdc_mode eq "place"} {
    set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
    # test_mode is static, and every sign-off mode holds it by case analysis
    set_false_path -from [get_ports test_mode]
}
