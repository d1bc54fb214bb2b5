# ============================================================================
# eco_repeaters.tcl : repeaters that the ECO rounds place on routed databases
# ============================================================================

# Sourced by the A0 ECO stage (flow/scripts/eco.tcl) and by the B0 rounds
# (eco/round.tcl). A new cell is placed where the procedure puts it and is
# legalized with the round's other changes; its nets are estimated from
# placement until the round is routed and extracted.

# Wires longer than this get a repeater halfway when they miss (um)
set repeat_reach     40.0

proc place_buffer {name master feed x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $net
}

# A clock gate is clocked ahead of its registers, so its enable has the
# least time of any input of its cone. On the top's run R9 the enable of
# u_weight_dealer/u_in_gate came over 105 um of M2 and M3 with 156 ps of
# slew, which raised the gate's own setup time to 92 ps. An enable that misses
# the setup margin over a longer wire than repeat_reach gets a repeater halfway.
proc repeat_gate_enables {prefix margin} {
    global repeat_reach
    set block [ord::get_db_block]
    set repeats 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set enable [$inst findITerm ENA]
        set net [$enable getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/ENA]
        if {[llength $pin] != 1} {
            error "eco: no timing pin for [$inst getName]/ENA"
        }
        set slack [get_property $pin slack_max]
        if {$slack >= $margin} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2} continue
        lassign [$driver getAvgXY] ok driver_x driver_y
        lassign [$enable getAvgXY] ok gate_x gate_y
        set length [ord::dbu_to_microns [expr {int(abs($gate_x - $driver_x) + abs($gate_y - $driver_y))}]]
        if {$length <= $repeat_reach} continue

        # A frozen gate keeps its cell and place; only its enable is fed anew
        set frozen [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $enable disconnect
        set repeated [place_buffer ${prefix}_enable_$repeats BUFx6f_ASAP7_75t_L $net \
                          [expr {($driver_x + $gate_x) / 2}] [expr {($driver_y + $gate_y) / 2}]]
        $enable connect $repeated
        $inst setDoNotTouch $frozen
        foreach each [list [$net getName] [$repeated getName]] {
            est::estimate_parasitic_net [get_nets $each]
        }
        puts [format "eco: enable of %s (%.1f ps over %.1f um) repeated by %s" \
                  [$inst getName] $slack $length ${prefix}_enable_$repeats]
        incr repeats
    }
    return $repeats
}
