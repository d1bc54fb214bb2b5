.. ===========================================================================
.. constraints.rst : Galloon-LDEC timing constraints and port budgets
.. ===========================================================================

======================================
Galloon-LDEC timing constraints
======================================

1. Constraint set
=================

Each level has one SDC file for each mode, in ``constraints/``. Units are
ps and fF. The functional files read the core period from the Tcl variable
``clk_period`` or else the environment variable ``CLK_PERIOD`` (926 ps when
neither is set), so that the 1.12 GHz ECO reuses them with 893 ps. Setup uncertainty on ``clk`` stays at 27.8 ps for both periods.

The files are listed below.

==========================  ========  =====================================
File                        Mode      Clocks (ps)
==========================  ========  =====================================
``ldec_top_func.sdc``       func      ``clk`` 926, ``cfg_clk`` 5000
``ldec_top_shift.sdc``      shift     ``clk`` 10000, ``cfg_clk`` 10000
``ldec_lane_func.sdc``      func      ``clk`` 926
``ldec_lane_shift.sdc``     shift     ``clk`` 10000
``ldec_recon_func.sdc``     func      ``clk`` 926
``ldec_recon_shift.sdc``    shift     ``clk`` 10000
==========================  ========  =====================================

Every file applies 5% early and late derates to cells and nets. The
``fakeram`` macros have a typical view only and are derated by 10%
(``fakeram_256x128`` in the top, ``fakeram_256x64`` in the lane). Inputs are
driven by ``BUFx2_ASAP7_75t_R``, clocks included, and outputs carry 5 fF.
The partitions' timing views are written without the driving cells, because
``write_timing_model`` would count the clock's driver into every arc.

Mode ``func`` holds ``scan_en`` and ``test_mode`` at 0 and mode ``shift``
holds both at 1, by case analysis. The scan ports carry no data in ``func``
and have 10% of the period on each side there, so that they stay timed
without steering placement.

2. Clocks and uncertainty
=========================

The clock figures below follow the design specification, section 6.

===========  ==========  ==========  ===============  ==============
Clock        func (ps)   shift (ps)  Setup (ps)       Hold (ps)
===========  ==========  ==========  ===============  ==============
``clk``      926 or 893  10000       27.8 / 300       8
``cfg_clk``  5000        10000       150 / 300        8
===========  ==========  ==========  ===============  ==============

``clk`` and ``cfg_clk`` are asynchronous. No clock group or false path
separates them. Every path between them is bounded by ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period (one shift period in
``shift``) with its hold check removed. The only such paths are the
register bridge's request and acknowledge synchronizers and its holding
registers (address, write data, read data), which are loaded only on a
synchronized request or acknowledge, so one core cycle is enough for the
bundled data to settle first.

3. Resets
=========

``rst_n`` and ``cfg_rst_n`` have no input delay. They are asserted
asynchronously through the clears of their synchronizers and released
through them, so each has a ``set_max_delay -ignore_clock_latency`` and no
hold check. ``rst_n`` reaches the whole reset tree and the gated ``valid``
and ``ready`` outputs through the clears, and is bounded by two core cycles
(1852 ps). ``cfg_rst_n`` reaches only the bridge and is bounded by one
``cfg_clk`` cycle. Both bounds lie far inside the 40 ns minimum reset length.

Inside the lane and the reconstruction unit, ``rst_n`` is the top's
synchronized core reset and is timed as an ordinary input.

4. Top-level port budgets
=========================

Port budgets count from the mean clock arrival at the top's own registers
(``at_mean_arrival``). The budgets below are the external share of the
period, as input and as output delay, with a minimum of 0 ps.

===============  ===========  ===========  ==============
Ports            Clock        Share        At 926 ps (ps)
===============  ===========  ===========  ==============
``hyp_*``        ``clk``      45%          416.7
``wgt_*``        ``clk``      40%          370.4
``ent_*``        ``clk``      65%          601.9
``lat_*``        ``clk``      50%          463.0
``reg_*``        ``cfg_clk``  50%          2500
===============  ===========  ===========  ==============

5. Partition port budgets
=========================

5.1 Derivation
--------------

Every partition port is registered inside the partition, and the top drives
or captures it with a register. A partition port's budget is the share of
the period left outside the partition, so it must cover the top's side of
the path, which is the clock-to-output of the top's register, its wire and
buffers, or the wire and the setup of the capturing register. The partition
keeps the rest, less the 27.8 ps setup uncertainty.

The top's side is estimated from the slow corner (RVT, 5% derate) and the
platform's wire RC. A ``DFFHQNx1`` driving a repeater has 94 ps of
clock-to-output and 28 ps of setup. A repeated wire (``BUFx12f`` every
100 um, M5 resistance and capacitance) costs 0.62 ps/um. The distances
follow the floorplan of the design specification, section 6: the
broadcast bank sits under each lane, the gather unit at the east end, the
register block and sequencer on the west, and lane 0 is about 530 um from
the gather unit.

The entropy outputs ``ent_idx_data`` and ``ent_sym_ready`` pass straight
through ``u_recon`` to the top's east pins, and the unit's ``idx_valid``
reaches ``ent_idx_valid`` through the top's gate. Their partition budget is
the top's 65% plus 20 ps for the top's gate or port buffer and the 6 um
channel to the die edge, plus 20 ps for the offset between the unit's
registers and the top's (the top's clock tree holds it within 15 ps).

The entropy inputs end on flops at the top beside the east pins: the east
symbol register (``sym_valid_q``, ``sym_data_q``) and the east index
register (``idx_sent_q``, the index beat's sent flag, which
``ent_idx_ready`` reaches through one AND gate). The unit takes the
registered beat on ``sym_valid`` and ``sym_data`` and the flag on
``idx_sent``, with a share of 25%: the register's clock-to-output, the
channel and the clock offset. Before these registers moved to the top, the
unit's own registers took the inputs from the pins, and flat timing of the
routed hierarchy missed on those paths: the symbol inputs in runs F3 to F5
(-8.7 ps at best, run F5), then ``ent_idx_ready`` in run F6 (-4.8 ps). The
35% left after the top's budget had to hold both the delay that hold asks
for at the fast corner, once the clock's variation over the whole tree is
counted, and the path at the slow corner. Until run R8 ``ent_idx_ready``
had reached four flops through four gates, and missed by 11.7 to 15.0 ps
at the routed top (run R7). The changes and their proof are in the record
``tenth_pass.rst`` of runs/.

The top gates ``ent_idx_valid`` and ``ent_sym_ready`` at its east pins
with a reset register of its own (``u_east_reset``), placed 3 um in from
those pins. Gated inside the unit, as in run R2, the path ran from the
unit's reset register through an input buffer, a wire and the gate, and
missed the output budget by 38.6 ps. The unit's ``rst_n`` input feeds only
its reset register. It gated the symbol acceptance until the east symbol
register moved to the top, and until run R3 it also gated ``rec_valid``, and
that path reached the symbol writer's clock-gate enables across the die at
-103.5 ps. The top drives ``u_recon.rst_n`` from a reset
register beside the unit's south-east corner, where the pin sits, so the
input's budget is 8% (74 ps, a clock-to-output and a short wire).

5.2 Budgets
-----------

The table below gives each partition port's external share, the top's
estimated side at 926 ps and what the partition keeps.

=======  ==============================  ====  ==========  ========  ==========
Level    Ports                           Dir   Share       Top side  Partition
                                                           (ps)      (ps)
=======  ==============================  ====  ==========  ========  ==========
lane     ``wgt_wr_*``, ``rd_*``,         in    40%         156       528
         ``mac_*``, ``head_bias_en``,
         ``act_*``
lane     ``rst_n``                       in    55%         470       389
lane     ``psum_*``                      out   65%         357       296
recon    ``idx_sent``, ``sym_valid``,    in    25%         134       667
         ``sym_data``
recon    ``idx_valid``,                  out   65% + 20    20        276
         ``ent_idx_data``,
         ``ent_sym_ready``
recon    ``rc_valid``, ``rc_mean``,      in    40%         131       528
         ``rc_scale``, ``rc_lrp``
recon    ``lat_space``                   in    40%         156       528
recon    ``rec_*``                       out   50%         245       435
recon    ``tbl_we``, ``tbl_addr``,       in    65%         441       296
         ``tbl_wdata``
recon    ``rc_credit``                   out   65%         375       296
recon    ``tbl_rdata``                   out   55%         375       389
recon    ``rst_n``                       in    8%          74        824
=======  ==============================  ====  ==========  ========  ==========

``tbl_rdata`` has a smaller share than the other westward ports, because
it passes the 64-entry table multiplexer after its address register inside
the unit.

In mode ``shift`` every partition and top port other than the resets has
40% of the 10 ns period on each side.

6. Exceptions
=============

The constraint set has no multicycle path and one false path inside one
clock, for setup only, from the top's scan inputs in mode ``func``. A scan
input crosses the top's die to the first scan flop of a partition, and with
``scan_en`` at 0 no scan flop takes its scan input. The equivalence check of
``signoff`` at every level, run with ``scan_en`` and ``test_mode`` at 0,
proves each netlist equal to its RTL, and no RTL reads ``scan_in``, so
nothing in the design depends on a scan input in this mode. Its hold checks
stay. The exceptions are listed below, and each carries its reason in the
file.

===================================  ==========================================
Exception                            Paths
===================================  ==========================================
``set_case_analysis``                ``scan_en``, ``test_mode`` in each mode
``set_false_path -setup``            from ``scan_in`` at the top, mode ``func``
``set_max_delay``, ``-hold`` false   from ``rst_n`` and ``cfg_rst_n``
``set_max_delay``, ``-hold`` false   between ``clk`` and ``cfg_clk``, both ways
===================================  ==========================================
