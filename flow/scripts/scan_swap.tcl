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

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc swap_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port behind a flop, through buffers, inverters and clock gates
proc swap_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [swap_net_driver $net]
        if {$driver eq ""} {
            break
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [[$gate findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$gate findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        dict set flops $inst [swap_clock_root $inst]
    }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A flop whose D comes straight from a flop of another clock (through
# buffers and inverters only) is the first stage of a synchronizer. It stays
# a plain flop, so that no chain passes through it and its only load is the
# second stage.
set first_stages {}
dict for {inst root} $flops {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set driver [swap_net_driver $net]
        if {$driver eq ""} {
            break
        }
        set source [$driver getInst]
        if {[regexp {^(BUF|HB|INV)} [[$source getMaster] getName]]} {
            set net [[$source findITerm A] getNet]
            continue
        }
        if {[dict exists $flops $source] && [dict get $flops $source] ne $root} {
            lappend first_stages [$inst getName]
        }
        break
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set kept    {}
dict for {inst root} $flops {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$name in $first_stages
        || ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive tag]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$tag]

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
puts "scan_swap: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
    set reason [expr {$name in $first_stages ? "synchronizer first stage" : "no scan twin"}]
    puts [format "scan_swap:   %-48s %s" $name $reason]
}
