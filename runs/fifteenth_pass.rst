===================================================================
Fifteenth pass: the top routed and signed off on the new RTL (R15)
===================================================================

This record covers the runs from commit 91e5920 on. The build folder of
run R15 stayed on the machine, so the partitions' databases and sign-offs
S27 to S30 and the top's databases up to global route stood, and the top
went on from global route.

1. Input ports with a far buffer
================================

R15's global route after repair missed setup by 55.7 ps on the paths
from ``lat_ready`` into the 256 latents-out registers, and probe P6 had
found the port's only load, a ``BUFx12f``, 96 um above its pin. On the
placed top 76 of the inputs drive a single buffer that the timing-driven
placer added, not one of the 436 ``BUFx2`` that ``buffer_ports`` added
(probe P7a), so ``buffer_ports`` leaves an input that already drives a
buffer as it is, wherever that buffer stands.

Commit 3f0d9e4 gave the ECO stage a step ahead of its net and timing
repair: an input whose only load is a buffer more than 40 um from its pin
(x plus y), and whose slack is under the setup margin of 8 ps, gets that
buffer moved next to the pin, inside the core. The step was tried on a
copy of R15's global-route database on placement estimates (probe P7b):

=====  ==========================  =================================================
Run    Database                    Result
=====  ==========================  =================================================
P7a    R15's placed top            inputs: 436 with a ``BUFx2`` from ``buffer_ports``,
                                   76 whose only load is another buffer, 2 unloaded
                                   (``reg_addr[1:0]``), and the two clocks
P7b    R15's global route,         ``u_latents_out/_5020_`` moved (106.2 um from the
       placement estimates         pin): ``lat_ready``'s worst setup -1.1 to +44.2 ps,
                                   hold +116.1 to +68.3 ps; a second call moves nothing
E1     ``make NUM_CORES=8          lane ECO stage again with the new script: no buffer
       eco-ldec_lane``             moved, ECO database checksum ``47e39a0`` as before
E2     ``make NUM_CORES=6          unit ECO stage again: no buffer moved, checksum
       eco-ldec_recon``            ``2ff9155`` as before
=====  ==========================  =================================================

Since the partitions' ECO databases kept their checksums, their finish,
GDS and abstract stages stayed up to date and sign-offs S27 to S30 stand
on the same files.

2. Detailed routing of R15's top
================================

The first detailed route (8 threads) ran beside E1 and E2 and was stopped
by the kernel for lack of memory at 30% of its first pass (the router at
18 GB, the two ECO stages beside it). It was started again alone, at 12
threads for the stages from detailed routing on (``make NUM_CORES=12
gds-ldec_top``), so that the top could reach sign-off within the session.
A rebuild that is to repeat R15's top exactly runs ``make NUM_CORES=8
groute-ldec_top`` and then ``make NUM_CORES=12 gds-ldec_top``.

Detailed routing ended with 0 violations and no antenna violations in 78
minutes (peak 25.2 GB). Probe P8 read the routed database on the ECO
stage's own extraction at the slow corner, before the ECO round:

=====  ==========================  =================================================
Run    Database                    Result
=====  ==========================  =================================================
P8     R15's routed top, OpenRCX   worst setup -1.9 ps (``ent_sym_data[60]`` into
       (slow corner)               ``sym_data_q[60]`` through seven hold buffers);
                                   ``lat_ready`` +21.6 ps (52.6 ps at the pin, the
                                   reference register at 581.9 ps, the capture
                                   register at 502.0 ps)
=====  ==========================  =================================================

On the extracted wires the clock reads about 100 ps less latency than on
the global route's estimate (581.9 against 688.3 ps at the reference
register), and the port's wire 36.6 ps less, so ``lat_ready`` met the
margin and the ECO round moved no port buffer. The miss at global route
was the estimate's, not the layout's.

3. ECO stage
============

Round 1 started from the routed database. It split 6 clock leaves, took
6 delay stages off the lanes' branches (u_lane0 and u_lane1 from +35.9
and +40.2 ps to +2.8 and +6.8 ps against the top's mean, u_lane2 and
u_lane3 from +22.2 and +23.2 ps to +5.6 and +6.6 ps; the unit stays at
-7.6 ps against its target of -12 ps), repeated one 175 um net, sized one
driver, and added 1,135 cells (mostly ``repair_design``'s 800 buffers on
559 slew misses and 83 hold buffers), so it routed every signal net again
from the guides (0 violations, 4,765 s at 12 threads). The figures are the
round's own, on OpenRCX extraction with the slow and fast corners loaded:

Round 2 started from round 1's database. It repeated or split 3 nets and
added 221 cells (91 buffers on 63 slew misses, 34 hold buffers), so it too
routed every signal net again (0 violations, 4,505 s). Both rounds were
kept:

==========================  ==========  ==========  ==========
Figure                      Routed      Round 1     Round 2
==========================  ==========  ==========  ==========
Setup, slow (ps)            +1.0        +11.6       +8.7
Hold, slow (ps)             -6.4        +3.4        +8.9
Setup, fast (ps)            +148.5      +151.1      +153.2
Hold, fast (ps)             -12.9       -0.8        +3.4
Slew misses (97% limit)     688         55          3
Clock pins over 60 ps (SS)  71          12          12
Router violations           0           0           0
==========================  ==========  ==========  ==========

The clock-pin figure is the slow corner's, which reads about 13% above
the typical corner that sign-off holds to 60 ps.

The finish stage placed the fillers and streamed the GDS; the pictures
``runs/ldec_top_place.png`` (R15's placed top) and
``runs/ldec_top_route.png`` (R15's final database) are drawn by the place
and finish stages and reduced by the commands of ``make pictures``.

4. Sign-off and the project's own measurements
==============================================

The top was signed off alone on the machine (``signoff run
signoff/ldec_top.toml -j 8 --record``), with the partitions' runs S27
and S28 on the same GDS files for its ``levels`` check. Flat timing and
the clock metrics ran beside its last checks, one session at a time
(``NUM_CORES=1``) and with the highest OOM score, so that a lack of
memory would stop them and not the sign-off.

=====  ===========================  =======  ===================================================
Run    Command                      Verdict  Result
=====  ===========================  =======  ===================================================
S31    ``signoff run                PASS     29 checks pass, 5 not applicable (8,445 s);
       signoff/ldec_top.toml -j 8            equiv against the new RTL, slack (setup +4.7 ps
       --record`` (R15)                      at SS, hold +0.1 ps at FF), drc, lvs and routing
                                             among them
F8     ``make NUM_CORES=1           PASS     func: setup +0.8 ps (slow), hold +3.4 ps (fast);
       flat-timing``                         shift: setup +5,064.5 ps, hold +7.9 ps; every
                                             partition edge met (least: hold into the unit
                                             +38.0 ps at fast); ``runs/flat_timing_926.rpt``
MF8    ``make metrics-final-        PASS     40,074 cells, SLVT 10.79% (4,323), utilization
       ldec_top``                            44.14% of 196,605 um2
CM8    ``make clock-metrics-ldec_   \-       top registers at SS: mean 575.1 ps, spread 71.1 ps
       top clock-metrics-flat``              (aim 60 ps); flat, the lanes' means +2.7 to +10.9
                                             ps and the unit's -5.3 ps against the top's
SC8    ``make scan-check-ldec_top`` PASS     7 chains, 36,781 flops, 8,459 shift cycles
FR2    ``signoff run signoff/       OPEN     stops with 'frozen.start is the final layout
       ldec_recon_b0.toml --only             itself', as in FR1 (``tool:`` row, signoff 1.6d)
       frozen``
=====  ===========================  =======  ===================================================

Sign-off's timing (func mode) read setup +4.7 ps at SS, +103.3 ps at TT
and +149.3 ps at FF, and hold +8.9 ps at SS, +5.6 ps at TT and +0.1 ps at
FF. The hold at FF is met by 0.1 ps, on ``wgt_valid`` into
``u_weight_dealer/in_valid_q`` (input delay 0, the budget's reference
register clocked through two delay stages to 305.7 ps, the capture
register through four): the least margin of any figure of the top, where
the ECO round's own reading was +3.4 ps and flat timing +3.4 ps.

5. Not run
==========

- The ECO stage's port step on a routed database where it acts: on R15's
  top the port met the margin, so the step's move was tried only on the
  global-route copy of probe P7b.
- ``make check-floorplan`` again: R15's placed top is the database of
  FP5, which passed.
- CI in a fresh clone on this record's commits, the top's B0 round,
  ``make handoff-a0`` for the top, and release 1.0.
