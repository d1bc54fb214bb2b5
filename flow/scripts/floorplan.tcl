# ============================================================================
# floorplan.tcl : outline, macros, pins and taps of one level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_physical_libraries
read_verilog $build/synth.v
link_design $level
source [file join [file dirname [info script]] scan_swap.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Pin placement procedures
# ----------------------------------------------------------------------------

# Port names matching the patterns, in bit order
proc ports_like {args} {
    set found {}
    foreach pattern $args {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        lappend found {*}[lsort -dictionary $names]
    }
    return $found
}

# Spreads the pins evenly over one edge, from first to last (um along the
# edge, west to east or south to north), alternating over the layers and on
# their tracks, so that the top can run straight wires to them.
proc spread_pins {names edge layers first last} {
    global die_width die_height tech
    set block [ord::get_db_block]
    set count [llength $names]
    if {$count == 0} return
    set step [expr {($last - $first) / double(max($count, 2) - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set db_layer [$tech findLayer $layer]
        set grid [$block findTrackGrid $db_layer]
        set along [expr {$first + $index * $step}]
        if {$edge in {south north}} {
            set tracks [$grid getGridX]
        } else {
            set tracks [$grid getGridY]
        }
        set target [ord::microns_to_dbu $along]
        set best [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} {
                set best $track
            }
        }
        set along [ord::dbu_to_microns $best]
        set width [ord::dbu_to_microns [$db_layer getWidth]]
        set length [expr {4 * [ord::dbu_to_microns [$db_layer getPitch]]}]
        switch $edge {
            south { set location [list $along 0];            set size [list $width $length] }
            north { set location [list $along $die_height];  set size [list $width $length] }
            west  { set location [list 0 $along];            set size [list $length $width] }
            east  { set location [list $die_width $along];   set size [list $length $width] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary -placed_status
        incr index
    }
}

proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc find_macro {pattern} {
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro matches $pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Rows are 0.27 um, and pins and macros sit on 0.432 um columns, which hold
# the site, M3 and M5 pitches.
set margin 1.08
lassign [design_area] cell_area macro_area

if {$level eq "ldec_top"} {
    set lane_master  [[ord::get_db] findMaster ldec_lane]
    set recon_master [[ord::get_db] findMaster ldec_recon]
    set lane_width   [ord::dbu_to_microns [$lane_master getWidth]]
    set lane_height  [ord::dbu_to_microns [$lane_master getHeight]]
    set recon_width  [ord::dbu_to_microns [$recon_master getWidth]]
    set recon_height [ord::dbu_to_microns [$recon_master getHeight]]
    set lane_channel [snap 8.0 0.432]
    set row_width    [expr {4 * $lane_width + 3 * $lane_channel}]
    set die_width    [snap_up [expr {max(620.0, $row_width + 20.0)}] 0.864]
    set die_height   [snap [expr {$die_width * $aspect_ratio}] 0.216]
} else {
    # Smallest outline of the level's shape that holds the starting utilization
    set die_width    [snap [expr {sqrt(($cell_area + $macro_area) / $start_utilization / $aspect_ratio)}] 0.864]
    while 1 {
        set die_height [snap [expr {$die_width * $aspect_ratio}] 0.216]
        set core_area  [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
        if {($cell_area + $macro_area) / $core_area <= $start_utilization} break
        set die_width  [expr {$die_width + 0.864}]
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_flow_layers

set core      [$block getCoreArea]
set core_top  [ord::dbu_to_microns [$core yMax]]
set core_mid  [expr {$die_width / 2.0}]

# ----------------------------------------------------------------------------
# Lane: weight banks and pins
# ----------------------------------------------------------------------------

# The banks share a channel in the middle of the north edge, pins facing it,
# where the bank select and the weight register sit above the MAC array.
if {$level eq "ldec_lane"} {
    set bank_channel 12.0
    lassign [macro_size [find_macro u_wbank0/*]] bank_width bank_height
    set bank_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
    set west_x [snap [expr {$core_mid - $bank_channel / 2 - $bank_width}] 0.432]
    set east_x [expr {floor(($west_x + $bank_width + $bank_channel) / 0.432) * 0.432}]
    place_at [find_macro u_wbank0/*] $west_x $bank_y MY
    place_at [find_macro u_wbank1/*] $east_x $bank_y R0

    # West to east: sequencer commands, the broadcast from the bank under
    # the lane, clock and test, weight beats from the dealer, and partial
    # sums towards the gather unit at the east end of the top.
    set order [ports_like rd_* mac_* head_bias_en act_valid act_win act_slot* act_data*]
    lappend order {*}[ports_like clk rst_n scan_en test_mode scan_in scan_out]
    lappend order {*}[ports_like wgt_wr_valid wgt_wr_bank wgt_wr_addr* wgt_wr_data*]
    lappend order {*}[ports_like psum_valid psum_data*]
    spread_pins $order south {M5 M3} 2.0 [expr {$die_width - 2.0}]
}

# ----------------------------------------------------------------------------
# Reconstruction unit: pins
# ----------------------------------------------------------------------------

if {$level eq "ldec_recon"} {
    # East: the entropy decoder, indices north of symbols
    set east [ports_like idx_valid idx_sent ent_idx_data* sym_valid ent_sym_ready sym_data*]
    spread_pins [lreverse $east] east {M4 M6} 2.0 [expr {$die_height - 2.0}]

    # West: the gather unit and register block, north to south
    set west [ports_like rc_valid rc_mean* rc_scale* rc_lrp* rc_credit tbl_*]
    lappend west {*}[ports_like clk scan_en test_mode scan_in scan_out]
    spread_pins [lreverse $west] west {M4 M6} 2.0 [expr {$die_height - 2.0}]

    # South: the slice-buffer merge and the latents-out stage, then the
    # reset at the east end, next to the entropy outputs that it gates
    spread_pins [ports_like rec_valid rec_data* lat_space rst_n] south {M5} 2.0 [expr {$die_width - 2.0}]
}

# ----------------------------------------------------------------------------
# Top: blocks, buffer SRAMs and ports
# ----------------------------------------------------------------------------

if {$level eq "ldec_top"} {
    # Lanes in a row along the north edge
    set north_gap [expr {$die_height - $core_top}]
    set lane_y [expr {floor(($core_top - 3.0 - $lane_height) / 2.16) * 2.16}]
    set lane_x0 [snap [expr {($die_width - $row_width) / 2}] 0.432]
    set lane_x {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set x [expr {$lane_x0 + $lane * ($lane_width + $lane_channel)}]
        lappend lane_x $x
        place_at [find_macro u_lane$lane] $x $lane_y R0
    }

    # Reconstruction unit on the east edge under lane 3, 6 um from the die edge
    set recon_x [expr {floor(($die_width - 6.0 - $recon_width) / 0.432) * 0.432}]
    set recon_y [expr {floor(($lane_y - 8.0 - $recon_height) / 4.32) * 4.32}]
    place_at [find_macro u_recon] $recon_x $recon_y R0

    # Buffer SRAMs: six mirrored pairs under lanes 1 and 2, each pair read
    # together by one broadcast beat and facing its shared pin channel
    set pairs {{u_hbuf0 u_hbuf1} {u_hbuf2 u_hbuf3} {u_sbuf0 u_sbuf1}
               {u_sbuf2 u_sbuf3} {u_sbuf4 u_sbuf5} {u_sbuf6 u_sbuf7}}
    set pair_channel 12.0
    set band 30.0
    lassign [macro_size [find_macro u_hbuf0/*]] sram_width sram_height
    set row_first [lindex $lane_x 1]
    set row_last  [expr {[lindex $lane_x 2] + $lane_width}]
    set pair_width [expr {2 * $sram_width + $pair_channel}]
    set pair_gap [expr {min(12.0, ($row_last - $row_first - 6 * $pair_width) / 5.0)}]
    set row_first [expr {($row_first + $row_last - 6 * $pair_width - 5 * $pair_gap) / 2}]
    set sram_y [expr {floor(($lane_y - $band - $sram_height) / 2.16) * 2.16}]
    set index 0
    foreach pair $pairs {
        set x [snap [expr {$row_first + $index * ($pair_width + $pair_gap)}] 0.432]
        set east_x [expr {floor(($x + $sram_width + $pair_channel) / 0.432) * 0.432}]
        place_at [find_macro [lindex $pair 0]/*] $x $sram_y MY
        place_at [find_macro [lindex $pair 1]/*] $east_x $sram_y R0
        incr index
    }

    # North on M7: hyperprior over lanes 0 and 1, weights over lanes 2 and 3.
    # Each handshake pair sits at the inner end of its span, nearest the
    # loader and the dealer in the band, since valid reaches their state
    # registers within the port budget and the data is registered at the pins.
    spread_pins [ports_like hyp_data* hyp_valid hyp_ready] north {M7} \
        [expr {[lindex $lane_x 0] + 2}] [expr {[lindex $lane_x 1] + $lane_width - 2}]
    spread_pins [ports_like wgt_valid wgt_ready wgt_data*] north {M7} \
        [expr {[lindex $lane_x 2] + 2}] [expr {[lindex $lane_x 3] + $lane_width - 2}]

    # East: entropy interface level with the unit's own pins
    set east [ports_like ent_idx_valid ent_idx_ready ent_idx_data* ent_sym_valid ent_sym_ready ent_sym_data*]
    spread_pins [lreverse $east] east {M4 M6} [expr {$recon_y + 2}] [expr {$recon_y + $recon_height - 2}]

    # South: latents out right under the stage, whose registers gather in
    # about 120 um east of the middle, with the handshake in the middle of
    # the data. lat_ready selects all 256 output registers' inputs, so its
    # fan-out tree and the output wires are shortest that way.
    set lat_data [ports_like lat_data*]
    set south [lrange $lat_data 0 127]
    lappend south {*}[ports_like lat_valid lat_ready] {*}[lrange $lat_data 128 end]
    spread_pins $south south {M5 M7} [expr {$die_width / 2 - 20}] [expr {$die_width / 2 + 160}]

    # North: clk alone over the channel between lanes 1 and 2, above the
    # tree's centre. From the west edge the trunk ran 350 um to the centre,
    # about 130 ps at SS, and the entropy inputs lose a share of the top's
    # latency to OCV, since their budget counts from the mean register.
    set clock_x [expr {[lindex $lane_x 1] + $lane_width + $lane_channel / 2}]
    spread_pins [ports_like clk] north {M7} $clock_x $clock_x

    # West: the register port above the band, and resets, the
    # configuration clock and scan below it
    set band_y [expr {($lane_y + $sram_y + $sram_height) / 2}]
    spread_pins [lreverse [ports_like reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*]] \
        west {M4 M6} [expr {$band_y + 4.0}] [expr {$die_height - 10.0}]
    spread_pins [lreverse [ports_like rst_n cfg_clk cfg_rst_n scan_en test_mode scan_in* scan_out*]] \
        west {M4 M6} 10.0 [expr {$band_y - 4.0}]
}

# ----------------------------------------------------------------------------
# Taps and supplies
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 2 -halo_width_y 2

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set unplaced {}
set pin_file [open $build/pin_order.txt w]
puts $pin_file [format "%-24s %-6s %-6s %10s %10s" pin edge layer x_um y_um]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend unplaced [$bterm getName]
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y <= 0.5} {
        set edge south
        set key [list 0 $x]
    } elseif {$x >= $die_width - 0.5} {
        set edge east
        set key [list 1 $y]
    } elseif {$y >= $die_height - 0.5} {
        set edge north
        set key [list 2 [expr {-$x}]]
    } else {
        set edge west
        set key [list 3 [expr {-$y}]]
    }
    lappend rows [list {*}$key [format "%-24s %-6s %-6s %10.3f %10.3f" \
        [$bterm getName] $edge [[$box getTechLayer] getName] $x $y]]
}
# Each edge in its own order, then along the edge
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $pin_file [lindex $row 2]
}
close $pin_file
if {[llength $unplaced] > 0} {
    error "floorplan: ports without a place: [lrange $unplaced 0 19]"
}

lassign [design_area] cell_area macro_area
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "floorplan: die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $die_width $die_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_db $build/floorplan.odb
