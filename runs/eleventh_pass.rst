==============================================================
Eleventh pass: slew margin, assertion arming, rebuild on R13
==============================================================

This record covers the runs from commit be4be5a on: the ECO stage's slew
margin for the top's last sign-off miss, a gate-level stop on the unit's
index assertion and its fix, the rebuild of the unit and the top on the
east index register of commit 4d1d51c (run R13), the sign-offs of the
partitions at both clock rates, and a first B0 round on a top database.

1. Sign-off guide and partition views
=====================================

The sign-off guide (``signoff help closing``, signoff 1.6d) was read again
in full. Its corrected line says that a partition's timing view must be
written in a session of its own for each corner, since with several
corners loaded the fast view gets the slow clock-to-output and hides hold
misses at the top, and that the views must be written from an SDC without
``set_driving_cell``. The flow already does both: the ``abstract`` stage
runs ``flow/scripts/abstract.tcl`` three times, one corner a session, from
a copy of the functional SDC without ``set_driving_cell``. The views of
run R12's lane read a clock-to-output of 380.0, 280.3 and 224.2 ps at the
smallest load at SS, TT and FF, so the fast view has its own delays. No
change was needed. The guide also asks to try every ``tool:`` row again:
see section 5 for the unit's B0 row.

2. ECO stage: slew held to 97% of the limit
===========================================

Sign-off S17 failed the top of run R12 on one pin only,
``u_broadcast/_4956_/Y`` at 320.01 ps against the cells' 320 ps limit. The
ECO stage's second round had ended with one slew miss in its own reading
and nothing after it repaired the pin. Commit f1873c4 sets the design's
maximum transition in the ECO rounds to 97% of the limit (310.4 ps), so
that pins just under the limit in the round's own extraction are repaired
in the same round, by ``repair_design`` and the round's own net splitting.

The change reruns every level's ECO stage:

=====  ===========  ==============================================  =============================================
Run    Level        ECO rounds                                      Result
=====  ===========  ==============================================  =============================================
R13    lane         round 1: slew misses 2 at the new limit, setup  round 1 kept (148 cells added, 2 resized,
                    -21.1 ps, hold -2.6 ps (FF) before; round 2     303 nets rerouted incrementally, 724 s):
                    wrote through                                   setup +9.2 ps, hold +7.6 ps; 0 slew misses
R13a   recon        both rounds wrote through (setup +87.2 ps,      unit on commit f1873c4, replaced by R13's
                    hold +7.2 ps)                                   unit (section 3)
R13    recon        round 1: 36 slew misses at the new limit, hold  round 1 kept (5 cells added, 10 nets
                    +6.3 ps (FF); round 2 wrote through             rerouted, 762 s): setup +67.0 ps, hold
                                                                    +8.1 ps; 0 slew misses
=====  ===========  ==============================================  =============================================

The lane's ECO database changed (checksum 47e39a0, was c8368f5 in R4 and
R12), so the lane was signed off again (section 5). The top did not reach
its ECO stage in this pass (section 4).

3. Gate-level stop on the unit's index assertion
================================================

3.1 Cause
---------

Sign-off S18 of R13's lane failed ``gatesim`` in 6 of 12 runs, every one
from the random start with seed 2, at 1,000 ns::

   fail synth/test=workload: fails from seed2: %Error: ldec_recon_east.sv:148:
        Assertion failed in ldec_tb.dut.u_recon.u_east: 'assert' failed.

The lane's gate-level runs use the lane's netlist and the RTL of the rest,
so the unit's assertions take part. The assertions were armed by the first
edge at which the unit's reset was low. Before the bench's first reset,
the reset registers hold their power-up values, and one low edge can come
from them. The unit's own state is cleared by that edge, but the index
sent flag at the top (``idx_sent_q``, commit 4d1d51c) takes no reset and
clears only one edge after the unit's ``out_valid_q``, so the checks saw a
power-up value of the flag. Before 4d1d51c the flag stood in the unit with
a reset, and the same arming had passed every gate-level run.

3.2 Change
----------

Commit 20cba9f arms the unit's east assertions once the unit's reset has
been low at two edges in a row; every legal reset is far longer. The
design's logic is unchanged. Synthesis of the changed file gives another
netlist of the unit (the cell count of Yosys and ABC moved by 63 cells with
the same logic), so the unit and the top were built again.

3.3 Runs
--------

=====  =========================================================  ===============================================
Run    Command                                                    Result
=====  =========================================================  ===============================================
G3     Verilator build of the bench from S18's gate-level         old file: stops at 1,000 ns as in S18 (the
       command with the RTL lane (``flat.sv`` left out), once     check is seen to fail); new file: workload
       with the unit's old east file and once with the new one,   runs to the end with random starts 1 and 2
       ``+verilator+rand+reset+2 +verilator+seed+2``              and all ones; reset (seed 13, 0.893 ns) and
                                                                  review (seed 11) with start 2 pass
Q4     ``make equiv-east`` on commit 20cba9f                      proved; the three bad copies fail
S19    ``make NUM_CORES=3 signoff-ldec_lane`` on R13's lane       SIGNOFF PASS (section 5)
=====  =========================================================  ===============================================

4. Top builds on the east index register
========================================

4.1 Run R13a, stopped after global route
----------------------------------------

The top was first built on the unit of R13a (commit f1873c4) at 8
threads. Once the gate-level stop of section 3 showed that the unit had to
be built again, the run was stopped at the start of detailed routing; its
figures are kept here since they are the first of the top with the east
index register:

=====  ===========  ==========  ==========  ==========  ==========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)
=====  ===========  ==========  ==========  ==========  ==========
R13a   top          placement   +10.8       0           \-
R13a   top          global      -54.5       -298.8      -30.3 (FF)
=====  ===========  ==========  ==========  ==========  ==========

The placement figure is 30.9 ps better than R12's (-20.1 ps). The worst
path at global route is a scan output, ``u_lane3/scan_out`` to the port
``scan_out[6]`` through eight repeaters across the die (the functional SDC
leaves ``scan_en`` free in the flow, so the path is timed); the gather's
``product_shift_q`` to ``value_q`` paths, R12's worst, are at -14.1 ps.
Hold misses at global route are on the broadcast's lane data between banks
2 and 3 (-30.3 ps). Both classes are the ECO stage's work on R12 as well.

4.2 Run R13
-----------

The top was built again on R13's unit at 8 threads (``make NUM_CORES=8
gds-ldec_top``), started at 03:21 UTC. The build machine was replaced
while the run was in its power-grid and placement stages, and the run
ended with it; it left no figures. The top is built again in the next
pass, from synthesis, on the rebuilt partitions.

5. Sign-offs
============

=====  ================  =======  ==============================================================
Run    Level             Verdict  Result
=====  ================  =======  ==============================================================
S18    lane (R13)        FAIL     ``make NUM_CORES=3 signoff-ldec_lane`` on commit f1873c4: 27
                                  checks pass; gatesim 6 of 12 (section 3)
S19    lane (R13)        PASS     the same on commit 20cba9f: 28 checks pass; setup +9.2 ps,
                                  hold +7.6 ps, static drop 0.80% (VSS); then scan PASS (6,411
                                  flops), SLVT 12.66%, clock metrics
S20    lane (B0, R13)    PASS     ``make NUM_CORES=3 signoff-b0-ldec_lane`` after ``make
                                  eco-b0-ldec_lane``: 29 checks pass at 0.893 ns; setup
                                  +8.2 ps, hold +7.3 ps, drop 0.83%; frozen check PASS
                                  (rounds 1 and 2: 0 added, 2 moved, 98 resized of which 95 are
                                  threshold swaps; 2 of 1,402 allowed); SLVT 12.69%; scan PASS
=====  ================  =======  ==============================================================

Sign-offs of R13's unit at both clock rates (``make NUM_CORES=3
signoff-ldec_recon`` and ``make NUM_CORES=3 signoff-b0-ldec_recon``) were
started after the unit's build; the build machine was replaced before
either reported, so the unit of R13 has no sign-off in this pass. Both are
run again in the next pass.

The lane's B0 rounds on R13's lane: round 1 took setup from -23.9 ps
(TNS -293.0 ps) to +7.8 ps with 93 threshold swaps, 96 resized and 2 moved
cells and 15 nets rerouted; round 2 made +8.2 ps.

6. First B0 round on a top database (trial T1)
==============================================

Round 1 of ``eco/round.tcl`` was run once on a copy of run R12's top
(``final.odb`` and ``final.spef``, R12's unit views and R13's lane B0
views) in a scratch folder, at 4 threads, to learn how the round behaves
at the top before R13's top exists. R12's top is on the unit pins of
commit e7562b0, so the trial's figures describe the round, not a
database that ships.

- The threshold swaps took the top from the B0 period's misses to one
  endpoint in four passes (134, 1, 1 and 0 swaps; SLVT 4,279 cells
  against a budget of 10,590).
- The endpoint left is a clock gate enable,
  ``u_weight_dealer/u_in_gate/u_icg/ENA``, at -4.0 ps. ``repair_timing``
  with sizing and pin swaps then read -9.2 ps and kept it: the round has
  no guard against a repair that makes the worst slack worse, and no
  enable repair of its own (the A0 ECO stage speeds and repeats gate
  enables, the B0 round does not).
- Nothing was added or moved, yet the incremental detailed route of the
  136 resized cells walked the whole die: 406,571 guides, more than 30
  minutes and 31 GB at 4 threads. The kernel then stopped the run for
  lack of memory (the trial had been given the highest OOM score, so that
  the builds beside it went on); no report was written.

These are open items for the top's B0 rounds: a guard that keeps the
better of the slacks before and after ``repair_timing``, the enable repair
of the A0 stage in the round, and a memory plan (the round alone on the
machine, or fewer threads). Why the router was started at all is not
known: the round starts it only when some net has lost its wires, its list
of such nets outside the changed cells was empty, and its census named
136 resized cells against 136 swaps. The run ended before it wrote the
counts that would tell.
