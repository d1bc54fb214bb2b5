===================================================================
Fourteenth pass: register bridge repair and rebuild (R15)
===================================================================

This record covers the runs from commit 61c97a0 on. The register bridge
at the top withheld no acknowledge in the first ``cfg_clk`` cycles of a
core reset, and two of the project's own checks could not fail on what
they measure. The build machine had been replaced, so every level was
built again from synthesis on the new RTL (run R15).

1. Register bridge acknowledge inside a core reset
==================================================

A ``CONTROL`` write whose acknowledge was still in the bridge's
``cfg_clk`` synchronizer when ``rst_n`` fell reached ``reg_ack`` one or
two ``cfg_clk`` edges later, with the core in reset. The core had
performed the write, and the reset then cleared ``CONTROL``, so the
master completed a write that was lost. The bridge's view of the core
reset, ``core_in_reset``, passes two plain flops after the reset
synchronizer (review case SR-1) and so rises two edges after the
synchronizer's output falls; ``BRIDGE_WAIT`` took ``cross_ack`` in those
two edges.

The acknowledge flop now also takes the synchronizer's output, which falls
as soon as ``rst_n`` is asserted. The state moves to ``BRIDGE_RESPOND``
regardless, and a withheld access returns to idle once ``core_in_reset``
is seen and is sent again after the reset. The state and request flops
still read only ``core_in_reset``, so one flop alone decides on the
asynchronous signal. No other path reaches ``reg_ack`` from the core:
``cfg_clk``-domain registers answer from the bridge itself.

The bench's test ``bridge_reset`` measures the edge at which an
undisturbed ``CONTROL`` access raises ``reg_ack`` (E5 from the first edge
that samples the request, at both periods) and then asserts ``rst_n`` at
E3 + 0.25 ns + n x 0.5 ns (n = 0 to 19) for 40 ns, for a write of 1 and
for a read with ``CONTROL`` at 1. A checker in every test fails when
``reg_ack`` rises at a ``cfg_clk`` edge at which ``rst_n`` is low. The
earlier reset test wrote ``SCALE``, which a core reset keeps, so the lost
acknowledge never showed in its data.

=====  ==========  ==========================================  ==============================================
Run    Bridge      Command                                     Result
=====  ==========  ==========================================  ==============================================
B15    71b8f18     bench ``bridge_reset``, seeds 17 and 19     FAIL: 80 errors at each period; every one of
                   (0.893 ns), Verilator 5.046 directly        the 40 steps read the wrong value and raised
                                                               ``reg_ack`` with ``rst_n`` low; the reset test
                                                               (seeds 7, 13) also trips the new checker
B16    61c97a0     ``signoff run signoff/ldec_top.toml         PASS: 12 of 12 bench runs, 20 of 20 write and
                   --only design,bench``                       20 of 20 read steps interrupted at each period
=====  ==========  ==========================================  ==============================================

The test fails before the mend on its first step, with lines such as::

    ERROR 284000 ps: reg_ack rose for core register 0x0100 at the cfg_clk edge at 283.642 ns, with rst_n low
    ERROR 374000 ps: CONTROL write step 0: rst_n fell 15.250 ns after E0, reg_ack rose at E5 (undisturbed E5); read back 0x00000000, expected 0x00000001

The test's window rests on a phase-matched gap between the undisturbed
and the swept access, which leaves 12 ps of ``clk`` phase between them.
At another seed a one-edge shift of the swept access would fail the
test's count of interrupted steps, which would be the test's fault and
not the design's.

2. Checks that could not fail
=============================

``scripts/flat_timing.tcl`` failed only when it could not run, so the
committed report of run F7b (setup -23.8 ps at 0.893 ns) counted as
passed in ``make signoff``. It now fails when a setup or hold WNS, or the
worst slack at a partition edge, is below zero in any mode and corner,
lists those figures and gives its verdict on its last line.
``tests/flat_timing/verdict_test.tcl`` feeds the verdict F7's figures
(no miss), F7b's (one), a hold and edge miss (three) and a figure that is
not a number (refused), and runs in CI. B0's flat timing misses until the
top has a B0 database, and is listed in ``signoff/pending``.

``scripts/check_floorplan.tcl`` gave the reconstruction unit only
``ent_*`` on the east edge, so its east ports ``idx_valid``, ``idx_sent``,
``sym_valid`` and ``sym_data`` fell through to the west rule. Every port of
the unit now has a rule of its own, and a port that matches none fails.

=====  ==================================  ===============================================
Run    Command                             Result
=====  ==================================  ===============================================
FP1    check, previous rules, unit (R15)   FAIL: the 67 east pins flagged
FP2    check, new rules, unit (R15)        PASS: 613 signal pins on their edges, 15 checks
FP3    new rules, unit copy with           FAIL: ``idx_valid west M6``
       ``idx_valid`` on the west edge
FP4    ``make check-floorplan-ldec_lane``  PASS: 528 pins, 21 checks
FP5    ``make check-floorplan-ldec_top``   PASS: 865 pins, 93 checks (R15's placed top)
=====  ==================================  ===============================================

3. Rebuild (R15)
================

Every level was built again from synthesis on commit 61c97a0, the
partitions side by side (``make NUM_CORES=8 gds-ldec_lane
abstract-ldec_lane`` and ``make NUM_CORES=6 gds-ldec_recon
abstract-ldec_recon``, about two hours), then the top (``make
NUM_CORES=8 gds-ldec_top``). The partitions' RTL is that of R14.

3.1 Partitions
--------------

The lane's ECO database has R14's checksum (``47e39a0``), and so has the
unit's (``2ff9155``). The partitions' GDS files were streamed again, so
both were signed off again for the top's ``levels`` check. The B0 rounds
(``make NUM_CORES=4 eco-b0-ldec_lane``, ``make NUM_CORES=3
eco-b0-ldec_recon``) gave the lane R14's databases (round 1 ``f865777``,
round 2 and final ``5f3a847``), and the unit's rounds wrote its A0
database through again.

=====  ============  =======  =====================================================
Run    Level         Verdict  Result
=====  ============  =======  =====================================================
S27    recon (R15)   PASS     whole run, ``-j 3 --record``: 27 checks pass; setup
                              +67.0 ps, hold +8.1 ps, drop 0.21% (as S21)
S28    lane (R15)    PASS     whole run, ``-j 4 --record``: 28 checks pass; setup
                              +9.2 ps, hold +7.6 ps, drop 0.80% (as S24)
FR1    recon (B0)    OPEN     ``--only frozen``: stops with 'frozen.start is the
                              final layout itself', as in S22 (``tool:`` row)
S29    lane (B0)     PASS     whole run, ``-j 4 --record``: 29 checks pass; setup
                              +8.2 ps, hold +7.3 ps at 0.893 ns, drop 0.83% (as S23)
S30    recon (B0)    OPEN     whole run, ``-j 3 --record``: 27 checks pass; setup
                              +34.0 ps, hold +8.1 ps; ``frozen`` open (``tool:`` row)
=====  ============  =======  =====================================================

3.2 Top
-------

The top was synthesized from the new RTL (27,526 cells) and placed at
-9.9 ps (29,937 cells, SLVT 13.6%, utilization 43.6%). The clock tree
stage read +0.4 ps and -0.9 ps of hold at FF on estimated wires, and
global route:

==========================  ==========  ==========  ==========  ========
Stage (R15's top)           Setup (ps)  TNS (ps)    Hold FF     Overflow
==========================  ==========  ==========  ==========  ========
Placement                   -9.9        -9.9        \-          \-
Clock tree                  +0.4        0           -0.9        \-
Global, before repair       -80.8       -30,349.0   -56.3       0
Global, after repair        -55.7       -11,214.2   -16.7       0
R14, global after repair    -17.7       -541.8      -28.8       0
==========================  ==========  ==========  ==========  ========

The worst paths after repair run from ``lat_ready`` into the latents-out
data registers (-53.1 to -55.7 ps), then from the hyperprior loader's
write data (-16.7 ps), the gather's requantization registers (-9.7 ps) and
the broadcast's bank 3 into the weight dealer (-9.7 ps). The input budget
of ``lat_ready`` counts from the reference register that the SDC picks
nearest the mean arrival of the top's own registers, partitions and SRAMs
left out. Probe P5 routed R15's clock tree database globally as the stage
does and read that register, ``u_hyp_loader/wr_data[170]``, at a midpoint
of 623.1 ps against the mean of 622.8 ps (SS), so the reference is where
it should be. In the path its late arrival is 688.3 ps, the latents-out
registers capture at 577.9 ps (early), and the 274.5 ps from the pin to
the register pass eight cells, among them two placement buffers in series
(19.7 and 65.3 ps)::

    463.0 1151.3 ^ input external delay
     89.2 1240.5 ^ lat_ready (in)
     65.3 1439.3 v u_latents_out/place10303/Y (BUFx12f_ASAP7_75t_SL)
          1515.0   data arrival time
          1459.2   data required time
           -55.7   slack (VIOLATED)

Probe P6 read the places on the global-route database. ``lat_ready``
enters on M7 at x = 422.8 um on the south edge, and its only load is the
latents-out ``BUFx12f`` (``_5020_``) at (412.2, 95.6) um, beside the 256
``lat_data`` registers (y = 68.0 to 95.6 um). It is the pin's only load
from placement on (a ``BUFx4f`` there, sized up later), so the port's
driver sees a 96 um wire (89.2 ps at the pin). A buffer held at the pin
is the first change for the next run of the top.

The partitions' clock pins came out late against the top's registers on
the routed clock wires (``groute_partitions.txt``). The flow's mean leaves
them out, so they do not move the budgets in the flow's reading:

==========  ==========  ==========  ==========  ========
Instance    Pin (ps)    View (ps)   Offset      Stages
==========  ==========  ==========  ==========  ========
u_lane0     412.9       248.8       +38.9       4
u_lane1     413.0       248.8       +39.0       4
u_lane2     397.9       248.8       +23.9       3
u_lane3     399.1       248.8       +25.2       3
u_recon     426.2       207.6       +11.0       1
==========  ==========  ==========  ==========  ========

The offset column adds the pin's late arrival to the view's midpoint
latency and compares it with the top's midpoint mean, so it reads later
than the tree builder's own balance, which scales the view's latency by
the ratio of late to midpoint arrival. The top's own registers spread from
569.0 to 653.7 ps on estimated wires after the tree (mean 612.4 ps,
``cts_top.txt``), with the weight dealer's input gate and the broadcast's
bank gates 16 to 31 ps early. ``runs/ldec_top_clock_branches_r15.rpt``
keeps both reports. R14's figures for the same path and tree were not
kept, so which change from R14 made the miss was not found.

Detailed routing had started from this global route. A miss of 55.7 ps is
far beyond what the ECO stage recovered on R14 (-9.1 to +8.9 ps), so the
run was stopped there, and the top has no routed database on the new RTL.

4. Not run
==========

- The top's detailed route, ECO stage, GDS and sign-off on commit
  61c97a0's RTL, and so its equivalence with that RTL: the top's A0
  sign-off (S26) is of R14, on the RTL of commit 20cba9f.
- Flat timing with the repaired script on a routed hierarchy: its verdict
  was exercised by ``tests/flat_timing/verdict_test.tcl`` alone.
- The top's B0 round, ``make handoff`` and release 1.0.
