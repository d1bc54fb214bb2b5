# ============================================================================
# scan_swap.tcl : replace every plain flop by its scan flop
# ============================================================================

# scan_replace crashes on this platform, and the scan masters have two more
# pins than the plain ones, so odb refuses swapMaster. Each flop is rebuilt
# under its own name with the same nets instead. Chains are stitched later,
# so SI stays open here and SE goes to scan_en.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net in $level"
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive tag]} {
        if {[regexp {^DFF} $master]} {
            lappend kept [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$tag]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Flops with an asynchronous reset have no scan twin (reset synchronizers)
puts "scan_swap: $swapped flops swapped, [llength $kept] kept: [lrange $kept 0 9]"
