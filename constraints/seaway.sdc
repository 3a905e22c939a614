# ----------------------------------------------------------------------------
# seaway.sdc  Top-level constraints in every mode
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
    set apb_period  5000
    set tap_period  5000
} else {
    set core_period 833
    set apb_period  5000
    set tap_period  20000
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]
create_clock -name tck  -period $tap_period  [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
        # Every partition holds its memory wrappers on the BIST collar.
        set_case_analysis 1 [get_pins u_part*/bist_en]
    }
}

# ============================================================================
# Clock crossings
# ============================================================================

# APB and the TAP reach the core through request and acknowledge handshakes
# with two-stage synchronizers. Each crossing keeps a bound of one core period
# and no hold check, outside shift where all clocks are timed together.
if {$sdc_mode ne "shift"} {
    # handshake into and out of the core
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks clk]
    # handshake into and out of the core
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks pclk]
    # handshake into and out of the core
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks clk]
    # handshake into and out of the core
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tck]
    # synchronized crossings have no hold relation
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    # synchronized crossings have no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # synchronized crossings have no hold relation
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
    # synchronized crossings have no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
}

# In shift the scan mux of every flop selects SI, so the handshake data that
# crosses between the core and the APB and TAP domains reaches no D pin that
# captures. Those paths keep a bound of one period and lose their hold check.
# Chains cross between the clocks through lockup latches, whose D pins, and
# every SI pin, stay timed. The core's handshake receivers are all in the
# register file, APB, TAP and BIST units, and the exception names only their
# D pins, since one over every core D pin doubles the time of a shift timing
# run. A crossing that ends elsewhere stays timed in full.
if {$sdc_mode eq "shift"} {
    set core_data {}
    foreach pin [all_registers -clock clk -edge_triggered -data_pins] {
        if {[regexp {^u_(regs|apb|tap|bist)\..*/D$} [get_full_name $pin]]} { lappend core_data $pin }
    }
    set side_data [get_pins -of_objects [all_registers -clock {pclk tck} -edge_triggered -cells] -filter "name == D"]
    # handshake data into the core is not captured in shift
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks {pclk tck}] -to $core_data
    # handshake data into the core is not captured in shift
    set_false_path -hold -from [get_clocks {pclk tck}] -to $core_data
    # handshake data out of the core is not captured in shift
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $side_data
    # handshake data out of the core is not captured in shift
    set_false_path -hold -from [get_clocks clk] -to $side_data
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through its own
# synchronizer, so the port keeps a bound of one period and no hold check.
# The bound counts from the port, so its input delay takes no clock latency.
set reset_ports [list \
    rst_n   clk  $core_period \
    presetn pclk $apb_period \
    trst_n  tck  [expr {$tap_period / 2}]]
foreach {reset clock bound} $reset_ports {
    set_input_delay -clock $clock 0 [get_ports $reset]
    # asynchronous assertion
    set_max_delay -ignore_clock_latency $bound -from [get_ports $reset]
    # asynchronous assertion
    set_false_path -hold -from [get_ports $reset]
}

# ----------------------------------------------------------------------------
# Tone input
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival clk]
set tone_in_inputs [get_ports {tone_in_valid tone_in_data* tone_in_first tone_in_subband* tone_in_probe}]
set_input_delay {*}$core_outside -max 417 $tone_in_inputs
set_input_delay {*}$core_outside -min 0 $tone_in_inputs
set_output_delay {*}$core_outside -max 417 [get_ports tone_in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tone_in_ready]

# ----------------------------------------------------------------------------
# Tone output
# ----------------------------------------------------------------------------

set tone_out_outputs [get_ports {tone_out_valid tone_out_data* tone_out_first tone_out_subband*}]
set_output_delay {*}$core_outside -max 333 $tone_out_outputs
set_output_delay {*}$core_outside -min 0 $tone_out_outputs
set_input_delay {*}$core_outside -max 333 [get_ports tone_out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports tone_out_ready]

# ----------------------------------------------------------------------------
# Observations
# ----------------------------------------------------------------------------

set obs_inputs [get_ports {obs_valid obs_data* obs_subband*}]
set_input_delay {*}$core_outside -max 292 $obs_inputs
set_input_delay {*}$core_outside -min 0 $obs_inputs

# ----------------------------------------------------------------------------
# APB
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ----------------------------------------------------------------------------
# TAP
# ----------------------------------------------------------------------------

set tap_outside [at_mean_arrival tck]
set tap_half [expr {$tap_period / 2}]
set_input_delay {*}$tap_outside -max $tap_half [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tap_tms tap_tdi}]

# TDO changes on the falling edge of TCK, so its budget counts from that edge.
set_output_delay {*}$tap_outside -clock_fall -max $tap_half [get_ports {tap_tdo tap_tdo_en}]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports {tap_tdo tap_tdo_en}]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Half the period of the clock that times them: 2.5 ns in shift.
set scan_half [expr {$core_period / 2}]
set_input_delay {*}$core_outside -max $scan_half [get_ports {scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core_outside -max $scan_half [get_ports {scan_out*}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out*}]

# The scan ports move data only in shift, at 200 MHz, where they are timed.
# Elsewhere scan_en is low, so scan_in is never captured and the tester does
# not strobe scan_out at speed. Hold stays checked in every mode.
if {$sdc_mode ne "shift"} {
    # scan inputs are captured only in shift
    set_false_path -setup -from [get_ports {scan_in*}]
    # scan outputs are strobed only in shift
    set_false_path -setup -to [get_ports {scan_out*}]
}

# The layout flow leaves scan_en and test_mode free, so that shift paths get
# hold repair. scan_en settles in the tester's idle cycles between shift and
# capture and reaches every flop of the die, so it gets no one-cycle setup.
if {$sdc_mode eq "place"} {
    set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
    # test_mode is static, and every sign-off mode holds it by case analysis
    set_false_path -from [get_ports test_mode]
    # scan_en settles between shift and capture, and sign-off holds it by case analysis
    set_false_path -setup -from [get_ports scan_en]
}
