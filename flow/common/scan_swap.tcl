# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flip-flops replaced by scan twins or muxed
# ----------------------------------------------------------------------------

# The scan twin has two more pins, so each flop is rebuilt under its own name
# rather than given a new master. SI stays open until the chains are stitched.

set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
}

# The kit has no scan flop with an asynchronous clear and no MUX2. Such a
# flop keeps its master and gets an AO22 in front of D, with D and the
# inverted scan_en on one AND and the scan input (B1) and scan_en on the
# other, so that scan_en low passes D unchanged.
set cleared_pattern {^DFFASRHQNx1_ASAP7_75t_}
set mux_name        "AO22x1_ASAP7_75t_R"
set inverter_name   "INVx1_ASAP7_75t_R"

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# ============================================================================
# Scan twins
# ============================================================================

set swapped 0
set cleared {}
foreach inst [$block getInsts] {
    set plain_name [[$inst getMaster] getName]
    if {[regexp $cleared_pattern $plain_name]} {
        lappend cleared $inst
        continue
    }
    if {![dict exists $scan_twins $plain_name]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_twins $plain_name]]
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $term] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# ============================================================================
# Scan muxes
# ============================================================================

set mux_master      [$db findMaster $mux_name]
set inverter_master [$db findMaster $inverter_name]
set muxed 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cleared] {
    set name "scan_mux_$muxed"
    set data_pin [$inst findITerm D]
    set data [$data_pin getNet]
    if {$data eq "NULL"} {
        error "scan_swap: [$inst getName] has no D net"
    }

    set inverter [odb::dbInst_create $block $inverter_master "${name}_inverter"]
    set data_select [odb::dbNet_create $block "${name}_data_select"]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $data_select

    set mux [odb::dbInst_create $block $mux_master $name]
    set out [odb::dbNet_create $block "${name}_out"]
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $data_select
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y] connect $out
    $data_pin disconnect
    $data_pin connect $out
    incr muxed
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
puts "scan_swap: $swapped flip-flops swapped to their scan twins, $muxed behind scan muxes, $left plain ones left"
if {$left} {
    error "scan_swap: $left flip-flops have no scan twin"
}
