# ----------------------------------------------------------------------------
# scan_swap.tcl  Plain flip-flops replaced by their scan twins
# ----------------------------------------------------------------------------

# The scan twin has two more pins, so each flop is rebuilt under its own name
# rather than given a new master. SI stays open until the chains are stitched.

set scan_twins {
    DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
}

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $plain_name]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [dict get $scan_twins $plain_name]]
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

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF(H|L)Q}]]
puts "scan_swap: $swapped flip-flops swapped to their scan twins, $left plain ones left"
if {$left} {
    error "scan_swap: $left flip-flops have no scan twin"
}
