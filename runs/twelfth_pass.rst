===================================================================
Twelfth pass: rebuild on a new machine (R14), B0 round guard
===================================================================

This record covers the runs from commit 5ead588 on: every level built
again from synthesis on a new build machine (run R14), the sign-offs of
the partitions at both clock rates, a guard and an enable repair in the B0
round with the probes that tested them, and the top of R14.

1. Rebuild (run R14)
====================

The build machine was replaced, and its build folder started empty. Every
level was built from synthesis with the flow of this pass: the lane at 8
threads and the reconstruction unit at 6, side by side (``make
NUM_CORES=8 gds-ldec_lane abstract-ldec_lane`` and ``make NUM_CORES=6
gds-ldec_recon abstract-ldec_recon``), then the top at 8 threads (``make
NUM_CORES=8 gds-ldec_top``). The only flow change before the partitions'
ECO stage moved two procedures unchanged into a file of their own
(section 2), which the ECO stage sources.

- The lane's ECO database has the checksum of R13's lane (``47e39a0``),
  so sign-off S19 (A0) describes it; its global route read -8.0 ps and
  -0.7 ps (FF), as in R12 and R13.
- The unit's global route repeats R13's figures (setup +76.9 ps, hold
  +9.0 ps at FF, 34,488 placed cells, SLVT 26.4%); its ECO database has the
  checksum ``2ff9155``. R13's unit had no sign-off (its sign-offs ended
  with the old machine), so it was signed off here (section 3).
- Both partitions took about 95 minutes from synthesis to their views.

2. B0 round: guard and enable repair
====================================

2.1 Changes
-----------

Trial T1 (``eleventh_pass.rst``, section 6) left two open items in
``eco/round.tcl``: ``repair_timing`` had made the worst setup slack worse
(-4.0 to -9.2 ps) and the round kept it, and the round had no repair for
clock gate enables, which the A0 ECO stage has.

- After ``repair_timing -setup`` the round compares the worst setup slack
  with the one before it. If it is lower, every size and pin connection
  that the repair changed is restored from a census taken before it, and
  the report says so (``setup_repair``).
- An enable of a clock gate that still misses the setup margin over more
  than 40 um of wire gets a repeater halfway, with the A0 stage's
  procedure. The procedure and the buffer placer moved unchanged from
  ``flow/scripts/eco.tcl`` to ``flow/scripts/eco_repeaters.tcl``, which
  both stages source; the only addition is that a gate marked dont-touch
  (the B0 round freezes the tree, clock gates included) is released for
  the reconnection of its enable and marked again. The gate keeps its
  cell, place and clock connection.

2.2 Probes
----------

=====  ===========================================================  ===============================================
Run    What                                                         Result
=====  ===========================================================  ===============================================
P1     Round 1 on the lane's A0 database at 0.893 ns from a copy    the guard took back 3 sizes and one pin swap;
       of ``eco/round.tcl`` whose guard always takes back, in a     93 threshold swaps stayed; 0 cells added or
       scratch folder, 4 threads                                    moved; 15 nets still lost their wires and were
                                                                    routed again (0 violations); setup -2.53 ps
                                                                    after extraction, against +7.80 ps with the
                                                                    repair kept
W1     Lane A0 database in OpenROAD: a Tcl ``swapMaster``, an       the Tcl edits keep every wire; the repair
       input pin disconnected and connected again, then             resized 439 cells and left 873 nets without
       ``repair_timing -sequence sizeup`` with a 30 ps margin       wires
=====  ===========================================================  ===============================================

P1 shows the guard's take-back path: it restores the cells, and the round
goes on to a clean incremental route. W1 shows why the router still ran in
P1 and in T1: ``repair_timing`` drops the wires of the nets that it
touches, and a take-back cannot restore them. On the top this means that
any round in which ``repair_timing`` resizes a cell starts the detailed
router, which on T1 took 31 GB at 4 threads; the top's rounds are to run
with nothing else on the machine.

The lane's B0 rounds with the new round (``make NUM_CORES=4
eco-b0-ldec_lane``) kept the repair (``setup_repair kept (-8.15 to 8.20
ps)``), added no enable repeater and wrote the same figures as R13's
rounds: round 1 setup -23.85 to +7.80 ps with 93 swaps, 96 resized and 2
moved cells, 15 nets rerouted and 0 violations; round 2 two more swaps, to
+8.22 ps.

3. Sign-offs
============

=====  ================  =======  ==============================================================
Run    Level             Verdict  Result
=====  ================  =======  ==============================================================
S21    recon (R14)       PASS     ``make NUM_CORES=3 signoff-ldec_recon``: 27 checks pass;
                                  setup +67.0 ps (SS), hold +8.1 ps (FF), static drop 0.21%,
                                  clock-pin slew 38.7 ps, mutants 30/30 and 19/20, lines and
                                  branches 100%; then scan PASS (1 chain, 4,986 flops), SLVT
                                  22.89%, clock metrics (mean 288.1 ps, spread 47.4 ps, SS)
S22    recon (B0, R14)   OPEN     ``make NUM_CORES=3 signoff-b0-ldec_recon``: both rounds wrote
                                  the A0 database through (setup +34.04 ps, hold +8.05 ps in
                                  the round's reading); 27 checks pass at 0.893 ns: setup
                                  +34.0 ps, hold +8.1 ps, static drop 0.22%; ``frozen`` stops
                                  with 'frozen.start is the final layout itself', the
                                  ``tool:`` row tried again as the guide asks; then the frozen
                                  check (0 instances changed in either round), SLVT 22.89%
                                  and scan PASS
S23    lane (B0, R14)    PASS     ``make NUM_CORES=3 signoff-b0-ldec_lane`` on the rounds of
                                  section 2: 29 checks pass at 0.893 ns; setup +8.2 ps (SS),
                                  hold +7.3 ps (FF), static drop 0.83%, clock-pin slew
                                  43.0 ps; frozen figures 0 added, 2 moved, 98 resized; then
                                  the frozen check PASS, SLVT 12.69%, scan PASS (6,411 flops)
=====  ================  =======  ==============================================================

The lane's A0 database is R13's (same checksum), so sign-off S19 of the
eleventh pass describes it and was not run again.

4. Top (run R14)
================

The top was built from its floorplan on R14's partitions at 8 threads
(``make NUM_CORES=8 gds-ldec_top``, started at 05:19 UTC). It is the first
top on the RTL of commits 4d1d51c and 20cba9f that passed global route
(R13a stopped there, R13 ended with the old machine).

=====  ==========  ==========  ==========  ==========  ========  ======  ========  ========
Run    Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC     Cells     SLVT
=====  ==========  ==========  ==========  ==========  ========  ======  ========  ========
R14    placement   +13.9       0           \-          \-        \-      30,017    13.4%
R14    clock tree  +1.2        0           -4.4 (FF)   \-        \-      \-        \-
R14    global      -17.7       -541.8      -28.8 (FF)  0         \-      \-        \-
R14    detailed    \-          \-          \-          \-        0       \-        \-
=====  ==========  ==========  ==========  ==========  ========  ======  ========  ========

Global route is 36.8 ps better than R13a's (-54.5 ps) and 13.3 ps better
than R12's (-31.0 ps), within the guide's 20 ps for starting detailed
routing, with no overflow (8.3% of the routing resource used). Its worst
setup path is the weight dealer's input gate enable, ``wgt_valid`` into
``u_weight_dealer/u_in_gate/u_icg`` (-17.7 ps); then the dealer's lane data
into the broadcast's bank 3 (-15.9 to -18.3 ps) and the gather's
``product_shift_q`` into ``value_q`` (-12.7 ps). The hold miss is the
broadcast's ``select_data_q`` into bank 3 (-28.8 ps at FF). All these are
the ECO stage's classes on R12 as well. Detailed routing ended with no
violation after its stubborn-tile iterations (97 minutes, beside
sign-offs and a CI run).

The ECO stage's figures follow in section 4.1 as far as the run reached.

4.1 ECO stage
-------------

Round 1 read the routed database at -9.1 ps of setup and -30.5 ps of hold
at FF, with 606 pins over the 97% slew limit (310.4 ps) and 40 register
clock pins over the clock slew target. It added 1,265 cells (730 slew
buffers in 508 nets, 69 hold buffers, leaf and net splits), resized 119,
removed 6, and took two delay stages off each of lanes 0 and 1 and one off
lanes 2 and 3, for 2.35% of the instances against the 3% budget. So many
changes make the stage route every signal net again from the guides
(5,213 s for the round, at 8 threads):

===============================  ==========  ==========
Figure (ECO stage's reading)     Before      After
===============================  ==========  ==========
Setup, SS (ps)                   -9.1        +8.9
Hold, SS (ps)                    -17.3       +3.4
Hold, FF (ps)                    -30.5       -9.8
Slew misses (at 310.4 ps)        606         49
Register clock pins over target  40          13
Router violations                0           0
===============================  ==========  ==========

The round was kept. Round 2 started from its database at 09:26 UTC. It
added 175 cells (hold buffers and one leaf split) and resized 4, 0.30% of
the instances, and again routed every signal net (4,992 s):

===============================  ==========  ==========
Figure (ECO stage's reading)     Before      After
===============================  ==========  ==========
Setup, SS (ps)                   +8.9        +9.2
Hold, SS (ps)                    +3.4        +11.7
Hold, FF (ps)                    -9.8        +2.5
Slew misses (at 310.4 ps)        49          3
Register clock pins over target  13          12
Router violations                0           0
===============================  ==========  ==========

The round was kept. The three slew misses are at the ECO stage's 97%
margin; whether any pin is over the cells' 320 ps limit is sign-off's
reading, which was not run in this pass. The stage's two rounds took 170
minutes, and the top's flow about 5 hours 35 minutes from its floorplan.

4.2 Checks on R14's top
-----------------------

=====  ===================================  ====================================================
Run    Command                              Result
=====  ===================================  ====================================================
F7     ``make flat-timing`` (0.926 ns)      func: setup +7.6 ps (SS), hold +2.5 ps (FF);
                                            shift: hold +6.8 ps (FF); every partition edge
                                            met (worst into the unit +168.6 ps setup, out of
                                            it +90.2 ps; into the lanes +38.6 ps hold at FF);
                                            0 unannotated nets (``runs/flat_timing_926.rpt``)
F7b    ``make CLK_PERIOD=893 flat-timing``  the A0 hierarchy read at 0.893 ns, the B0 rounds'
                                            starting point: func setup -23.8 ps (TNS -1,325.8
                                            ps) inside the levels, hold +2.5 ps (FF); every
                                            partition edge met (worst +71.3 ps setup, into
                                            the lanes) (``runs/flat_timing_893.rpt``)
SC7    ``make scan-check-ldec_top``         PASS: 7 chains, 36,781 flops, 8,459 shift cycles
MF7    ``make metrics-final-ldec_top``      PASS: 39,931 cells, SLVT 10.99%, utilization 44.1%
CM7    ``make clock-metrics-ldec_top``      top registers at SS: mean 586.0 ps, spread 66.9 ps
       and ``clock-metrics-flat``           (R12: 92.5 ps); against the top's mean the lanes
                                            sit -2.5 to +7.2 ps and the unit -8.7 ps
=====  ===================================  ====================================================

F7 is the first flat run of the routed hierarchy in which every path
across a partition edge meets at 0.926 ns: the paths into the unit's
index sent flag, which missed in F6 (-4.8 ps), now end on the top's
register beside the east pins. The layout pictures in runs/ are R14's.
The top's sign-off of R14 was not run in this pass (it takes about 100
minutes), so the top is not signed off on this database.
