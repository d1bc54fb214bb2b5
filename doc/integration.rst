.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===================================
Galloon-LDEC integration notes
===================================

1. Design and views
===================

The SoC has one instance of ``ldec_top``, a hard macro routed on M1 to M7
with its power mesh on M8 and M9. It holds four instances of the parameter
lane ``ldec_lane`` and one reconstruction unit ``ldec_recon``, which are
hardened partitions with views of their own. The outlines below are those of
run R3. The partitions' floorplans of the present build have the same
outlines.

==============  ============================  ==================  ==========  ============
Level           Instances                     Outline (um)        Signals     Supply pins
==============  ============================  ==================  ==========  ============
``ldec_lane``   ``u_lane0`` to ``u_lane3``    165.024 x 82.512    M1 to M5    M5 straps
``ldec_recon``  ``u_recon``                   68.256 x 136.512    M1 to M6    M6 straps
``ldec_top``    one in the SoC                705.024 x 282.096   M1 to M7    M9 bumps
==============  ============================  ==================  ==========  ============

Two speed bins are delivered. A0 runs ``clk`` at 926 ps (1.08 GHz). B0 runs
it at 893 ps (1.12 GHz) and is the routed A0 database of each level after
the timing ECO rounds of ``eco/``, which resize cells, swap threshold
voltages, add buffers and move cells. The netlist function, floorplan,
macros, pins and the clock tree above its leaf buffers are the same in both
bins, so the resets, pins, supply sources and scan chains of sections 4 to 7
hold for both.

1.1 Hand-off views
------------------

``make handoff`` writes the views of both bins into
``build/handoff/a0/LEVEL/`` and ``build/handoff/b0/LEVEL/``
(``make handoff-a0``, ``make handoff-b0`` or ``make handoff-BIN-LEVEL`` for
part of it). A0 is read from ``build/LEVEL/final.odb`` and B0 from
``build/LEVEL/b0/final.odb``, which ``make eco-b0-LEVEL`` writes. None of
these files is kept in the repository. The table below lists them.

==================================  ===========  =============================================
File                                Levels       Content
==================================  ===========  =============================================
``LEVEL.odb``                       every level  routed database, the one that sign-off reads
``LEVEL.gds``                       every level  layout with the cells merged in (the top with
                                                 the partitions' GDS of the same bin)
``LEVEL.lef``                       partitions   abstract with pins and obstructions
``LEVEL_slow.lib``, ``_typical``,   partitions   timing models at SS, TT and FF, one corner
``_fast``                                        a session, from extracted parasitics
``LEVEL_CORNER.latency``            partitions   mean register latency behind the clock pin
``LEVEL.v``                         every level  final netlist without fill and taps
``LEVEL.spef``                      every level  parasitics (one set of extraction rules
                                                 serves every corner)
``LEVEL_func.sdc``,                 every level  constraints of each mode, standalone
``LEVEL_shift.sdc``
``LEVEL.pins``                      every level  pin order, equal to ``doc/pins/LEVEL.pins``
``LEVEL_clock.rpt``                 every level  clock latency, spread and skew
                                                 (``scripts/clock_metrics.tcl``)
``MANIFEST``                        every level  commit, source database, the verdict of the
                                                 sign-off run that read it, checksums
==================================  ===========  =============================================

Where a source folder already holds a netlist, parasitics, GDS or
abstracts at least as new as its database, ``scripts/handoff.sh`` copies
them, and otherwise writes them with the flow's own scripts. The timing
models are written from the SDC without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc.
The ``fakeram`` SRAMs have a typical view only, which serves every corner
with a 10% derate, so every timing figure of the lane and the top rests on
an estimated SRAM model.

1.2 Standalone constraints
--------------------------

The project's SDC files compute each port budget from the clock period and
from the clock arrival at the registers of the routed level, through
procedures of the sign-off tool. The hand-off SDC is the same constraint
set, read on the routed level with its parasitics at the slow, typical and
fast corners, and written back by OpenSTA's ``write_sdc`` with every value
resolved (``scripts/write_handoff_sdc.tcl``). It sources no script and holds
no expression. Units are ps and fF. Each port delay names with
``-reference_pin`` the register whose clock arrival lies nearest the mean of
all registers at the three corners, so the budgets count from the same
point at every corner.

The script reads the written file alone in a new OpenSTA session and fails
unless the worst and total negative slack at each corner, the worst setup
and hold slack through every port and the list of unconstrained endpoints
all equal those of the project's SDC. It was seen to fail on a copy with the
maximum input delay of one port deleted.

In mode ``shift`` OpenSTA leaves the registers behind clock gates untimed,
because it passes no clock edge through an ICG cell whose test enable is
held at 1. Sign-off times them. The hand-off SDC of that mode therefore
shows unconstrained endpoints in OpenSTA (7,776 at ``ldec_lane`` and 2,944
at ``ldec_recon``, run HO1).

2. Clocks
=========

``clk`` and ``cfg_clk`` are asynchronous to each other. The table below
gives their periods and uncertainties.

===========  ==========  ==========  =============  ===========  ===========
Clock        A0 (ps)     B0 (ps)     shift (ps)     Setup (ps)   Hold (ps)
===========  ==========  ==========  =============  ===========  ===========
``clk``      926         893         10000          27.8         8
``cfg_clk``  5000        5000        10000          150          8
===========  ==========  ==========  =============  ===========  ===========

The setup uncertainty of ``clk`` is 3% of 926 ps and is kept at B0, where it
is 3.1% of the period. In mode ``shift`` the setup uncertainty is 300 ps on
both clocks.

2.1 Clock latency
-----------------

Port budgets at every level count from the mean clock arrival at that
level's own registers. The top's clock tree balances each partition's clock
pin so that the pin arrival plus the partition's own insertion delay lands
on the mean of the top's registers. A partition's insertion delay is the
mean latency of its registers behind its clock pin, midway between the
early and the late arrival, as each abstract session writes it
(``LEVEL_CORNER.latency``). The table below gives it for the lane and
the reconstruction unit of run R14, as their abstract stages wrote it.

==============  ==========  ==========  ==========  ======
Level           SS (ps)     TT (ps)     FF (ps)     Run
==============  ==========  ==========  ==========  ======
``ldec_lane``   248.8       186.4       151.5       R14
``ldec_recon``  207.6       158.0       130.0       R14
==============  ==========  ==========  ==========  ======

The late arrival at the registers, counted with the clock port's driving
cell, spreads over 88.8 ps in the lane (R13, the same database as R14)
and 47.4 ps in the reconstruction unit (R14, sign-off S21) at SS (``runs/clock_metrics_ldec_lane.rpt`` and
``runs/clock_metrics_ldec_recon.rpt``). The lane's figures rest on the
SRAMs' typical model and are estimates.

The routed top of run R15 reaches each partition's clock pin at the late
arrivals below, and its own registers at a mean late arrival of 575.1 ps
at SS (spread 71.1 ps, over the top's aim of 60 ps) and 353.9 ps at FF
(``make clock-metrics-ldec_top``, run CM8,
``runs/clock_metrics_ldec_top.rpt``). The flat reading of the same run
puts the lanes' registers 2.7 ps to 10.9 ps after the top's mean and the
unit's 5.3 ps before it at SS (``make clock-metrics-flat``, run CM8,
``runs/clock_metrics_flat.rpt``). The top's tree aims the unit 12 ps
before the top's mean, for the hold of the unit's entropy inputs; routing
left it at -5.3 ps.

=================  ==========  ==========  ===============
Pin                SS (ps)     FF (ps)     Slew, SS (ps)
=================  ==========  ==========  ===============
``u_lane0/clk``    306.2       194.3       18.8
``u_lane1/clk``    311.5       198.8       19.0
``u_lane2/clk``    309.6       196.6       18.9
``u_lane3/clk``    314.4       201.3       18.7
``u_recon/clk``    344.0       224.5       23.3
=================  ==========  ==========  ===============

3. Port budgets
===============

A budget is the share of the ``clk`` period, or of the ``cfg_clk`` period,
that lies outside the level. It is applied as the maximum input and output
delay, with a minimum of 0 ps. Inputs are driven by ``BUFx2_ASAP7_75t_R``
and outputs drive 5 fF.

3.1 Top
-------

The table below gives the budgets at the top's pins, which are those that
chip integration must meet.

=======================================  ===========  ========  ============  ============
Ports                                    Clock        Share     A0 (ps)       B0 (ps)
=======================================  ===========  ========  ============  ============
``hyp_valid``, ``hyp_data``,             ``clk``      45%       416.70        401.85
``hyp_ready``
``wgt_valid``, ``wgt_data``,             ``clk``      40%       370.40        357.20
``wgt_ready``
``ent_idx_*``, ``ent_sym_*``             ``clk``      65%       601.90        580.45
``lat_valid``, ``lat_data``,             ``clk``      50%       463.00        446.50
``lat_ready``
``reg_*``                                ``cfg_clk``  50%       2500.00       2500.00
``scan_in``, ``scan_out`` bits 0, 2 to   ``clk``      10%       92.60         89.30
6 (mode ``func``)
``scan_in[1]``, ``scan_out[1]`` (mode    ``cfg_clk``  10%       500.00        500.00
``func``)
=======================================  ===========  ========  ============  ============

The entropy budgets leave 296 ps between pin and flop at A0 and 285 ps at
B0 before setup, so the neighbour must launch and capture its entropy
signals close to the east edge. In mode ``func`` the scan inputs carry no
data and have no setup check. In mode ``shift`` every port other than the
resets has 4000 ps (40%) on each side. ``rst_n`` and ``cfg_rst_n`` have no
input delay and no hold check. Their assertion is bounded by a maximum delay
without clock latency, which is two ``clk`` periods for ``rst_n`` (1852 ps at
A0, 1786 ps at B0) and one ``cfg_clk`` period (5000 ps) for ``cfg_rst_n``.

3.2 Partitions
--------------

The top's own paths to each partition are budgeted as in the table below.
The timing constraints description, section 5, derives them.

=========  ==========================================  ====  ==========  ==========  ==========
Level      Ports                                       Dir   Share       A0 (ps)     B0 (ps)
=========  ==========================================  ====  ==========  ==========  ==========
lane       ``wgt_wr_*``, ``rd_*``, ``mac_*``,          in    40%         370.40      357.20
           ``head_bias_en``, ``act_*``
lane       ``rst_n``                                   in    55%         509.30      491.15
lane       ``psum_*``                                  out   65%         601.90      580.45
recon      ``idx_valid``, ``ent_idx_data``,            out   65% + 40    641.90      620.45
           ``ent_sym_ready``
recon      ``idx_sent``, ``sym_valid``, ``sym_data``   in    25%         231.50      223.25
recon      ``rc_valid``, ``rc_mean``, ``rc_scale``,    in    40%         370.40      357.20
           ``rc_lrp``, ``lat_space``
recon      ``rec_*``                                   out   50%         463.00      446.50
recon      ``tbl_we``, ``tbl_addr``, ``tbl_wdata``     in    65%         601.90      580.45
recon      ``rc_credit``                               out   65%         601.90      580.45
recon      ``tbl_rdata``                               out   55%         509.30      491.15
recon      ``rst_n``                                   in    8%          74.08       71.44
both       ``scan_in``, ``scan_out`` (mode ``func``)   both  10%         92.60       89.30
=========  ==========================================  ====  ==========  ==========  ==========

The reconstruction unit's ``ent_idx_data`` and ``ent_sym_ready`` run
straight to the top's east pins, and its ``idx_valid`` reaches
``ent_idx_valid`` through the top's gate. Their budget is the top's 65%
plus 20 ps for the top's gate or port buffer and 6 um channel and 20 ps for
the offset between the unit's registers and the top's, which the top's
clock tree holds within 15 ps. The entropy inputs end on the top's east
symbol and index registers beside the east pins, and the unit takes the
registered beat on ``sym_valid`` and ``sym_data`` and the index sent flag
on ``idx_sent``.

4. Resets
=========

``rst_n`` resets the core domain and ``cfg_rst_n`` the register bridge's
``cfg_clk`` side. Both are active low, asserted asynchronously and released
through a synchronizer in each domain that uses them. Both clocks must run
while either reset is asserted. ``rst_n`` must also reset the entropy
decoder, the weight DMA, the hyperprior source and the latents consumer,
because beats in flight at a core reset are dropped on every side and every
stream restarts at the first beat of a tile. The interface specification,
section 4, gives what each reset alone does. The minimum lengths are listed
below.

=============  ==========  ==========================================================
Reset          Minimum     Cycles it covers
=============  ==========  ==========================================================
``rst_n``      40 ns       8 ``cfg_clk`` periods, and at least 43 ``clk`` edges at A0
                           and 44 at B0
``cfg_rst_n``  40 ns       8 ``cfg_clk`` periods
=============  ==========  ==========================================================

Every ``valid`` and ``ready`` output falls as soon as ``rst_n`` is asserted.
After ``rst_n`` rises, every core-domain ``valid`` and ``ready`` output stays
0 up to and including the third rising edge of ``clk`` at which ``rst_n`` is
high. After ``cfg_rst_n`` rises, the register port takes a request within 4
``cfg_clk`` cycles when no core-domain handshake is open. Before its first
reset a domain's ports are undefined, and neighbours must ignore them until
then.

Inside the top, each partition's ``rst_n`` is the top's synchronized core
reset, driven from a reset register beside the partition and used there as
a synchronous reset (design specification, section 6). The lanes and the
reconstruction unit have no other reset.

5. Pins
=======

Every pin stands on one edge of its level, on the layers listed below. The
committed files ``doc/pins/LEVEL.pins`` give each pin's edge, layer and
position, counterclockwise from the south-west corner. They are written by
``scripts/write_pin_order.tcl`` (``make pin-order``), and every hand-off
checks that each bin's database gives exactly the same rows.

==============  ======  ===========  ======  ============================================
Level           Edge    Layers       Pins    Ports
==============  ======  ===========  ======  ============================================
``ldec_lane``   south   M3, M5       528     every port: sequencer commands, broadcast,
                                             clock and test, weight beats, partial sums
                                             (west to east)
``ldec_recon``  east    M4, M6       116     ``idx_valid``, ``idx_sent`` and
                                             ``ent_idx_data`` north of
                                             ``ent_sym_ready`` and ``sym_*``
``ldec_recon``  west    M4, M6       430     ``rc_*``, ``tbl_*``, clock and test
``ldec_recon``  south   M5           67      ``rec_*``, ``lat_space``, ``rst_n``
``ldec_top``    north   M7           389     ``hyp_*`` over lanes 0 and 1, ``wgt_*``
                                             over lanes 2 and 3, each handshake at the
                                             inner end of its span, ``clk`` alone over
                                             the channel between lanes 1 and 2
``ldec_top``    east    M4, M6       116     ``ent_*``, level with the reconstruction
                                             unit's own pins
``ldec_top``    south   M5, M7       258     ``lat_*`` under the latents-out stage,
                                             handshake in the middle of the data
``ldec_top``    west    M4, M6       102     ``reg_*`` above the band, ``cfg_clk``,
                                             resets and scan below it
==============  ======  ===========  ======  ============================================

The north pins are on M7 because they cross the lanes, whose supply straps
run on M6. The counts are those of the pin files in ``doc/pins/``, which
``make pin-order`` writes from each level's routed database.

6. Power
========

The static IR-drop limit of 3% of the supply is shared out between the
levels, since their drops add. The table below gives the shares and the
measured drops.

==============  ======  ==========================================  ==============
Level           Share   Measured (worst rail)                       Run
==============  ======  ==========================================  ==============
``ldec_lane``   1%      0.80% on VSS, at a clock buffer             S24 (R14)
``ldec_recon``  1%      0.21% on VSS (1.50 mV), at a clock buffer   S21 (R14)
``ldec_top``    2%      0.76% on VDD (5.35 mV), 0.74% on VSS,       S31 (R15)
                        both over ``u_lane3``
==============  ======  ==========================================  ==============

The drops of the lane and the top rest on the SRAM power estimates of
1.0 mW per ``fakeram_256x64`` and 1.6 mW per ``fakeram_256x128`` at
1.12 GHz, and are estimates. Run S4 is the sign-off of the partitions
built at commit 3a9798a, with the lane's straps at a 2.7 um
pitch; at a 5.4 um pitch the lane dropped 1.69% on VSS (run S3). The last
measured top, at ``LANE_CIN`` 8, dropped 2.17% on VDD and 2.36% on VSS as
built (run S2), and 1.38% and 1.13% with 2.0 um M8 and M9 straps and bumps
on strap crossings (``runs/third_pass.rst``, section 1). The present straps
are 1.8 um wide and have not been measured.

The top is supplied only through bumps over its M8 and M9 mesh. Each rail
has a bump every 43.2 um in x and y, the two rails offset by half a pitch,
and each bump is centred on a crossing of its own rail's straps. A 16 um pad
feeds every crossing of its rail under it. The table below gives the bumps
of the committed source file ``signoff/ldec_top.power.toml``, which
``make power-sources`` writes from the top's grid (run R3).

=======  ======  ===============  ==================
Rail     Bumps   Array (x by y)   Feed points (M9)
=======  ======  ===============  ==================
VDD      112     16 by 7          940
VSS      96      16 by 6          864
=======  ======  ===============  ==================

The partitions have no bumps. The top joins a lane's M5 straps from M6 and
the reconstruction unit's M6 straps from M7.

7. Test
=======

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and shifts seven
chains at 100 MHz. Each chain holds the flops of one clock and one level.
The kit's scan flop has only an inverting output, so each chain inverts the
data once per flop, and a chain of odd length returns the pattern inverted.
The chain lengths are listed below.

=======  ====================  =========  ==============  ==========================
Chain    Scan pins             Clock      Flops           Run
=======  ====================  =========  ==============  ==========================
0        ``[0]``               clk        6,063           SC8 (R15)
1        ``[1]``               cfg_clk    88              SC8 (R15)
2        ``[2]``               clk        4,986           SC8 (R15)
3 to 6   ``[3]`` to ``[6]``    clk        6,411 each      SC8 (R15)
=======  ====================  =========  ==============  ==========================

Chains 2 to 6 are the partitions' own chains (the reconstruction unit and
the four lanes). SC8 is ``make scan-check-ldec_top`` on run R15, which
shifted every chain of the routed top's netlist with the partitions'
netlists (36,781 flops in all, 8,459 shift cycles) with no mismatch.

The flops with an asynchronous clear (reset synchronizers and edge reset
registers) and the first stages of the bridge synchronizers are on no
chain.

8. Status of the bins
=====================

A bin is signed off when its routed database of every level gives SIGNOFF
PASS. The table below gives the latest sign-off figure of each level at
``LANE_CIN`` 6. Figures of the lane and the top rest on the SRAMs' typical
model and are estimates.

======  ==============  ==================  =============  =============  ==============
Bin     Level           Verdict             Setup (ps)     Hold (ps)      Run
======  ==============  ==================  =============  =============  ==============
A0      ``ldec_lane``   PASS                +9.2 (est.)    +7.6 (est.)    S28 (R15)
A0      ``ldec_recon``  PASS                +67.0          +8.1           S27 (R15)
A0      ``ldec_top``    PASS                +4.7 (est.)    +0.1 (est.)    S31 (R15)
B0      ``ldec_lane``   PASS                +8.2 (est.)    +7.3 (est.)    S29 (R15)
B0      ``ldec_recon``  OPEN (``tool:``)    +34.0          +8.1           S30 (R15)
B0      ``ldec_top``    not built           not measured   not measured   \-
======  ==============  ==================  =============  =============  ==============

The partitions of run R15 are R14's databases, built again, and are
signed off at 0.926 ns (S27, S28) and at 0.893 ns (S29; S30 is OPEN on
the ``tool:`` row). The top of run R15, on the current RTL, is SIGNOFF
PASS (S31: setup +4.7 ps at SS, hold +0.1 ps at FF), and flat timing of
R15's hierarchy (F8) meets every partition edge at 0.926 ns. The B0 rounds
have run on the partitions; the top's B0 round 1 on R14 read setup +2.42
ps and hold +2.51 ps at FF at 0.893 ns but failed twice on router
violations, so its B0 database is not built (``runs/thirteenth_pass.rst``).
``signoff/pending`` lists every open item with its figure.
