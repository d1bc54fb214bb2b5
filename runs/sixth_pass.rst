.. ===========================================================================
.. sixth_pass.rst : the routed top, the index output change and run R8
.. ===========================================================================

================================================================
Routed top, index output of the reconstruction unit and run R8
================================================================

This record covers the end of run R7 (the top's detailed route, ECO,
finish and GDS), sign-off of R7's ECO database on timing, power and static
drop (run R7e, S6a), the change of the reconstruction unit's index output
(commit 2d1bf91), the unit's rebuild and sign-off (R8, S5), its B0 round
(B2), and the top's rebuild on it (R8), whose ECO stage did not route
clean. Figures are the flow's own unless sign-off is named.
Every top run used 8 threads, the reconstruction unit 6 and the lane 6.

1. Run R7 after detailed routing
================================

R7's detailed route ended with 0 violations. Its ECO stage then repaired the
routed database with the flow's margins (8 ps of setup and hold, 5% of
slew):

==============================  ===========  ===========
Figure (flow, both corners)     route.odb    after ECO
==============================  ===========  ===========
Setup at SS (ps)                -11.7        -12.3
Hold at SS (ps)                 -32.0        +2.0
Hold at FF (ps)                 -44.8        -15.8
Slew misses                     126          43
Clock-pin slew at SS (ps)       92.1         65.6
Cells added, resized            \-           893, 35 (1.60% of 58,133)
Router violations               0            0
==============================  ===========  ===========

The ECO stage kept a round only when no miss grew by more than 0.5 ps. The
setup miss, ``ent_idx_ready`` into ``u_recon``, which the round did not
touch, grew by 0.6 ps when 1,795 rerouted nets changed its neighbours'
coupling, so the round was dropped and route.odb went to finish with 44.8 ps
of hold miss. The stage now keeps a round in which one timing miss grows by
up to 2 ps when the others shrink by more than twice as much (commit
2d1bf91). Rerun on the same route.odb in a scratch copy (run R7e, same
thread count), the round came out identical and was kept.

1.1 Sign-off of R7e on timing, power and static drop (S6a)
-----------------------------------------------------------

``signoff run signoff/ldec_top.toml --only timing,power,ir`` on R7e, with the
reconstruction unit of S4 (the RTL before commit 2d1bf91). DRC, LVS,
routing, gate-level runs and the function checks were not run on R7e.

=================================  ==========================================
Figure                             S6a (R7e)
=================================  ==========================================
Setup, func, SS                    -12.3 ps, ``ent_idx_ready`` into
                                   ``u_recon``; 2 endpoints miss
Hold, func, FF                     -15.75 ps, ``u_hyp_loader/wr_data[89]``
                                   into ``u_hbuf0/u_ram/wd_in[89]``;
                                   46 endpoints miss
Hold, func, TT                     -0.7 ps, ``wr_data[32]`` into a scan input
Slew, SS                           43 pins over 320 ps, worst 353.8 ps at
                                   ``u_weight_dealer/g_lane[0].lane_data_q[13]/D``
Static drop                        0.68% (limit 2%); passes
Clocks                             passes: register clock-pin slew 47.0 ps at
                                   TT, port skew 34.3 ps
Power                              64.8 mW, of which SRAMs 55.7 mW
=================================  ==========================================

The routed clock metrics of R7e (``scripts/clock_metrics.tcl``): the top's
6,004 registers at 694.4 ps mean at SS, 635.6 to 731.6 ps (96.0 ps
spread); the lanes' clock pins at 442.4 to 456.7 ps and the unit's at
454.7 ps. The SRAM clock pins read 689.7 to 705.7 ps at SS and 453.0 to
471.2 ps at FF, near the registers' mean, while the hyperprior loader's
write-data registers behind their clock gate arrive about 90 ps earlier at
FF (381 ps on the failing path). With the SRAMs' 50 ps hold time, those
write-data inputs need more delay than the ECO round gave: the round's own
estimate left them at about +3 ps, and the routed wires of its buffers
left them at -15.75 ps.

2. Index output of the reconstruction unit
==========================================

The setup miss from ``ent_idx_ready`` was the unit's: the pin reached four
flops through an inverter, an OAI21 and an AND3 (155 ps at SS inside the
unit), and at the top the port's budget is counted from the top's mean
register latency, so the path paid the top's OCV on about 650 ps of clock.
Commit 2d1bf91 replaces the two output slots with one 48-bit register and a
sent flag: ``ent_idx_ready`` passes one AND3 into the flag and reaches
nothing else, and ``ent_idx_valid`` is the register's valid bit with the
flag clear. Beats leave at most every second cycle, against one needed
every 18 at ``LANE_CIN`` 6 (interface specification, section 1.2). The
bench passes at both levels with 778,916 tile cycles and a symbol-to-write
latency of 5, unchanged; the reset-X check passes.

Run R8 rebuilt the unit from synthesis at 6 threads (the S4 unit was built
at 4). Sign-off S5 gives SIGNOFF PASS:

=================================  ================  ================
Figure (sign-off)                  S4 (old ring)     S5 (R8)
=================================  ================  ================
Setup, SS                          +12.3 ps          +25.6 ps
Hold, FF                           +4.7 ps           +5.7 ps
Synthesized cells                  34,448            34,151
SLVT share, routed                 23.0%             22.9%
Static drop                        0.23%             0.25%
Mutants caught                     30/30, 19/20      30/30, 19/20
=================================  ================  ================

The scan shift simulation passes on the routed unit (one chain, 5,052
flops). The lane's routed database did not change: its ECO stage ran again
for the new rule and wrote the same database, so its finish stage was up to
date.

3. The top on the new unit (R8)
===============================

R8 rebuilt the top from its floorplan on the unit of S5 and the lane of R4,
with the flow of commit c035832 (clock tree and trunk rule as R7, the ECO
stage in two rounds).

==============================  ==========  ==========  ==========
Figure (flow)                   R7          R8
==============================  ==========  ==========  ==========
Placement setup (ps)            -6.4 (R6)   -2.0
Clock stage setup, hold FF      -5.5, -26.0 -7.8, -24.3
Global route setup, hold FF     -34.4, -5.9 -49.4, -28.4
Top register mean, global       745.1       749.0
Detailed route violations       0           0 (88 min)
Routed setup before ECO (ps)    -11.7       -2.3
Routed hold at FF before ECO    -44.8       -26.2
==============================  ==========  ==========  ==========

The global route's setup miss of R8 was one net: ``u_broadcast/read_slice_q``
selects 256 bits of the broadcast register, and the final slew repair of
the global-route stage left an OAI21 of that tree at 352.9 ps on estimated
wires. After detailed routing the worst setup path read -2.3 ps, and
``ent_idx_ready`` no longer appears among the misses.

The first ECO round's hold repair went from -26.2 ps (``u_hbuf0`` write
data) to -9.6 ps on its own estimate, where it stopped at
``u_recon/ent_sym_data[55]``: the symbol inputs have little setup slack at
the top (+2.8 ps after the round's setup repair at ``ent_sym_data[39]``), so
no hold buffer fits there. The unit alone reads +62.8 ps of setup and
+15.3 ps of hold on ``ent_sym_data[7]`` (R8), against +44.4 and +24.8 ps
in R4; at the top the port budget, counted from the top's mean latency of
about 700 ps, and the 5% OCV on that clock and on the unit's take about
86 ps of the two together, so these inputs have no window left at the
top. The symbol side of the unit did not change in commit 2d1bf91. What
would open the window is less clock latency under the OCV: a trunk of a
legal wide width (R6's illegal double width put the registers 99 ps
earlier), or the unit's east input flops on an early branch of their own.
Neither was run.

The first ECO round on R8:

==============================  ===========  ===========
Figure (flow, both corners)     route.odb    after round 1
==============================  ===========  ===========
Setup at SS (ps)                +4.8         +4.2
Hold at SS (ps)                 -14.9        +6.9
Hold at FF (ps)                 -26.3        -11.0
Slew misses                     116          39
Clock-pin slew at SS (ps)       122.0        66.3
Cells added, resized            \-           730, 32 (1.31% of 58,303)
Router violations               0            47
==============================  ===========  ===========

Its detailed route stopped on a pin without an access point
(``u_latents_out/g_entry[1].g_half[1].half_q[125]/D``, DRT-1231). The stage
destroyed that net's wires and routed again, as written, and the second
route held at 47 violations from its third iteration to its last: 29 shorts,
11 cut-spacing and 6 end-of-line keep-out violations and one spacing
violation, all on M2 in the band under the lanes (y 177 to 190 um), between
the round's new buffer nets and nets already there. The round was dropped
for them, and route.odb was written through. The second round would have
started from that same database and repeated the first, so it was stopped
after five minutes; the finish, GDS and sign-off of R8 were not run in this
session. Run R8 therefore ends at a clean detailed route whose flow figures
are setup +4.8 ps, hold -26.3 ps at FF and 116 slew misses, with an ECO
round that fixes most of the hold and slew but does not route clean in the
band. The round's buffers need room outside the band's M2, or the nets
around them their wires destroyed as well; neither was tried.

Sign-off S6b timed R8's route.odb after the finish stage, in a scratch
copy (``signoff run signoff/ldec_top.toml --only timing``): setup is met at
+4.4 ps (SS), so the index output change closed the top's setup; hold reads
-26.3 ps at FF (319 endpoints, the SRAM write-data inputs first), -16.5 ps
at TT and -14.8 ps at SS; 116 pins are over the 320 ps slew limit at SS
(worst 495.5 ps, ``u_broadcast/_6050_/B``), and 29 register clock pins over
60 ps at TT (112.4 ps). These are the misses that the dropped ECO round had
mostly taken (section 1.1 shows R7e's round doing so). DRC, LVS, drop,
power, gate-level runs and the function checks were not run on R8.

The picture ``runs/ldec_top_route.png`` is R8's route.odb after the finish
stage (fill, no ECO), drawn by the finish stage in a scratch copy and
reduced with ``convert PICTURE -resize 800x -colors 32``.
