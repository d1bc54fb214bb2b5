.. ===========================================================================
.. runs.rst : table of runs
.. ===========================================================================

=================
Galloon-LDEC runs
=================

1. Placement and flow runs
==========================

Every flow run used 8 threads at the slow corner with ideal clocks, 5% OCV
and the SRAMs' 10% derate, at 0.926 ns. Hold, routing overflow and DRC need
a clock tree and routing, which no run has reached yet; the overflow column
gives the placer's final density overflow. Area is the core area.

The runs are listed below.

====  ========  ==========  ==========  ========  ========  ======  ========  =====  ==========  ========
Run   Commit    Level       Stage       WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)  Cells
====  ========  ==========  ==========  ========  ========  ======  ========  =====  ==========  ========
P1    f3298e1   lane        placement   +28.8     0         \-      0.10      \-     14,211      40,127
P1    f3298e1   recon       placement   -187.4    -4,568.0  \-      0.10      \-     8,869       33,778
P1    f3298e1   top         placement   -118.3    -318.2    \-      0.10      \-     \-          28,573
P2    f66b0af   recon       placement   -98.1     -183.1    \-      0.10      \-     8,869       33,888
P3    663617c   recon       placement   +17.6     0         \-      0.10      \-     8,869       33,846
P3    663617c   lane        placement   -24.8     -236.4    \-      0.10      \-     14,375      41,389
P4    \-        lane        placement   -6.2      -51.5     \-      0.10      \-     14,375      41,872
P4    \-        recon       placement   +23.3     0         \-      0.10      \-     8,869       34,214
P4    \-        top         placement   -22.0     -80.2     \-      0.10      \-     214,421     28,582
====  ========  ==========  ==========  ========  ========  ======  ========  =====  ==========  ========

The records ``first_placement.rst``, ``recon_reset_path.rst`` and
``scan_enable_and_edge_reset.rst`` give the causes and fixes behind these
figures. Run P4 is the flow of the commit that adds this table row, with
the RTL of commit 19dc3f1; every level is within 5% of the period (-46 ps).
Its SLVT shares are 11.9% (lane), 27.2% (recon) and 13.3% (top), and its
utilizations 53.4%, 59.0% and 42.3% (``make metrics``).

1.1 Routed runs
---------------

Run R1 is the first pass through clock tree and routing, on the flow of
commit eca452f and the RTL of commit 19dc3f1, at 6 threads. Setup and hold
are the flow's own figures at the slow and the fast corner with propagated
clocks: placement and clock tree on estimated wires, global route on its
own parasitics, and final on the SPEF that OpenRCX extracts. Overflow is the
global route's, DRC the detailed router's count, and area the cell area in
um2 (sign-off's figure for final rows). Cells is the placed cell count at
placement and the instance count without fill (taps and SRAMs included)
afterwards. The record ``first_route.rst`` gives the causes behind the figures, and
``eco_trial.rst`` the ECO stage that was tried and withdrawn.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R1     lane         placement   -14.7       -166.2      \-          0.10      \-     6,266       41,893
R1     lane         clock tree  +0.6        0           +7.2        \-        \-     \-          51,030
R1     lane         global      -57.3       -1,083.4    -23.9       0         \-     \-          51,567
R1     lane         final       -53.8       -594.8      -17.5       \-        0      6,863       51,567
R1     recon        placement   +42.4       0           \-          0.10      \-     5,240       34,256
R1     recon        clock tree  +11.1       0           +8.3        \-        \-     \-          41,494
R1     recon        global      +1.2        0           +9.3        0         \-     \-          41,600
R1     recon        final       +0.7        0           +6.0        \-        0      5,729       41,600
R1     top          placement   -31.3       -121.7      \-          0.10      \-     4,886       28,586
R1     top          clock tree  -245.2      -4,004.3    -3.7        \-        \-     \-          57,484
R1     top          global      -220.3      -5,730.9    -112.8      0         \-     \-          57,675
R1     top          final       -96.1       -894.1      -104.7      \-        0      \-          57,675
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

1.2 Sign-off runs
-----------------

Each routed level had a whole ``signoff`` run (``make signoff-LEVEL``), whose
figures are in ``runs/signoff.csv``. The first runs of the partitions failed
only on rows of ``signoff/pending`` that no longer matched a miss, and were
repeated with the rows rewritten. The runs are listed below.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Open items (``signoff/pending``)
=====  ===========  =======  ===========================================================
S1     recon        OPEN     slack (setup -3.3 ps, 7 endpoints), clocks (one pin at
                             60.7 ps), electrical (7 ports unbuffered), gatesim
S1     lane         OPEN     slack (setup -53.8 ps, hold -17.5 ps), clocks (133 pins
                             over 60 ps), electrical (slew, 4 ports unbuffered), gatesim
S1     top          running  slack (setup -114.5 ps, hold -85.3 ps), electrical (399 slew
                             pins, 144 ports unbuffered), gatesim, structure (two
                             ignored address bits, now allowed); the DRC, routing, IR,
                             clock and constraint checks had not ended at commit time
=====  ===========  =======  ===========================================================

Every other check passed at both partitions, DRC, LVS, IR drop, power,
equivalence, crossings, coverage and mutants included. At the top, design,
bench, coverage, mutants, equivalence, RTL, crossings, placement, grid, LVS,
power, parasitics and corners had passed when this table was written. The project's own
checks after each run: the scan shift simulation passed on both routed
netlists (6,871 and 5,101 flops), and the routed SLVT shares are 11.5% (lane)
and 23.2% (reconstruction unit), under the 28% cap and the plan's 24%.

1.3 Flat timing
---------------

Run F1 timed the routed design flat (``make flat-timing``): every level's
final netlist, the top linked flat, and each level's SPEF under its instance
path. The report is ``runs/flat_timing_926.rpt``.

=====  =====  ======  ==========  ============  =========  ============
Run    Mode   Corner  Setup (ps)  Setup TNS     Hold (ps)  Hold TNS
=====  =====  ======  ==========  ============  =========  ============
F1     func   slow    -227.8      -5,136.8      -155.9     -30,575.7
F1     func   fast    +10.1       0             -119.0     -48,045.9
F1     shift  slow    +5,108.1    0             -146.8     -3,667.2
F1     shift  fast    +5,300.0    0             -112.8     -8,045.1
=====  =====  ======  ==========  ============  =========  ============

The worst setup path enters a lane's scan input from ``scan_in[6]``, which
has 10% of the period in mode ``func`` and crosses the die. Across the
functional partition edges the worst setup slacks are +54.1 ps out of the
lanes, -15.5 ps into and -14.3 ps out of the reconstruction unit, and the
worst hold slack is -47.6 ps into the reconstruction unit at FF
(``ent_idx_ready`` and ``ent_sym_data`` into its east registers).

1.4 Second routed pass
----------------------

Run R2 rebuilt every level from synthesis with the RTL of commit bfcea0b,
the flow of commit bf66d22 for the partitions and of commit 0d67092 for
the top, at 7 (lane), 6 (reconstruction unit) and 10 threads (top). The
columns are as in section 1.1. The record ``second_pass.rst`` gives the
changes from R1 and the causes behind these figures.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R2     lane         placement   +26.6       0           \-          0.10      \-     6,255       42,310
R2     lane         clock tree  +0.8        0           +9.9        \-        \-     \-          51,862
R2     lane         global      -22.7       -97.5       -8.5        0         \-     \-          52,482
R2     lane         final       -1.3        -1.3        -4.7        \-        0      6,901       52,482
R2     recon        placement   -32.3       -38.1       \-          0.10      \-     5,279       34,829
R2     recon        clock tree  +7.4        0           +9.3        \-        \-     \-          41,605
R2     recon        global      -2.7        -25.6       +6.4        0         \-     \-          41,641
R2     recon        final       +5.3        0           +4.5        \-        0      5,738       41,641
R2     top          placement   -112.8      -206.7      \-          0.10      \-     5,037       29,587
R2     top          clock tree  -81.7       -1,229.0    +2.1        \-        \-     \-          60,590
R2     top          global      -115.3      -4,727.7    -12.0       0         \-     \-          62,715
R2     top          final       -107.7      -3,743.7    -22.4       \-        0      \-          62,715
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

Detailed routing took 42 minutes at the top (10 threads). The routed SLVT
shares are 16.1% (lane) and 23.2% (reconstruction unit) by
``make metrics-final``.

1.5 Sign-off and flat timing of R2
----------------------------------

Each R2 level had a whole ``signoff`` run with ``--record`` (run S2; figures
in ``runs/signoff.csv``), after runs of only the slack, clock, electrical and
gate-level checks had shown which R1 rows of ``signoff/pending`` still held.
The runs are listed below.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Open items (``signoff/pending``)
=====  ===========  =======  ===========================================================
S2     recon        PASS     none; setup +5.0 ps, hold +4.5 ps
S2     lane         OPEN     slack (setup -1.3 ps, hold -4.7 ps), clocks (11 pins at up
                             to 66.8 ps), electrical (4 pins at 325.9 ps of slew)
S2     top          FAIL     ir (drop 2.17% VDD, 2.36% VSS against 2%), not in pending
                             at run time; open: slack (setup -105.6 ps, hold -22.4 ps, an
                             output at -38.6 ps), clocks (port registers up to 68.7 ps
                             off the mean, 15 pins at up to 85.5 ps), electrical (73 slew
                             pins), gatesim (1 of 48 runs), levels (the lane is OPEN).
                             DRC, LVS, routing, crossings and 18 others pass. A first
                             whole run was ended by the out-of-memory killer during DRC
                             while CI shared the machine; this second one ran alone at
                             6 jobs in 97 minutes
=====  ===========  =======  ===========================================================

Gate-level simulation passed at both partitions once the bench's
neighbours waited for the first reset (commit 2096184). The project's own
checks after the runs: every chain shifts on the routed netlists (lane
7,159 flops, reconstruction unit 5,101, the top's 7 chains 39,815 flops
through its pins), and the routed SLVT shares are 16.1%, 23.2% and 9.0%.

Run F2 timed the routed R2 design flat (``make flat-timing``,
``runs/flat_timing_926.rpt``).

=====  =====  ======  ==========  ============  =========  ============
Run    Mode   Corner  Setup (ps)  Setup TNS     Hold (ps)  Hold TNS
=====  =====  ======  ==========  ============  =========  ============
F2     func   slow    -91.8       -6,815.5      -35.3      -772.6
F2     func   fast    +66.6       0             -24.3      -3,356.0
F2     shift  slow    +4,161.6    0             -34.3      -399.1
F2     shift  fast    +4,432.7    0             -21.2      -528.4
=====  =====  ======  ==========  ============  =========  ============

The worst setup path runs from ``ent_idx_ready`` into the reconstruction
unit's east registers, and the worst path out of it from its reset register
to ``ent_sym_ready``. Paths into and out of the lanes meet setup by 9.3 ps
and more.

1.6 Third pass at ``LANE_CIN`` 6
--------------------------------

Run R3 rebuilt the partitions with the RTL of commit fbed0fe and took the
top through the clock tree; ``third_pass.rst`` gives the figures and causes.
Sign-off S3 ran on the partitions only.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Open items (``signoff/pending``)
=====  ===========  =======  ===========================================================
S3     recon        PASS     none; setup +9.6 ps, hold +7.1 ps
S3     lane         FAIL     ir (1.69% on VSS against 1%, not in pending at run time);
                             open: clocks (47 pins at up to 120.6 ps), electrical (12
                             pins at up to 398.7 ps); setup +13.5 ps, hold +0.035 ps
=====  ===========  =======  ===========================================================

1.7 Fourth pass and sign-off S4
-------------------------------

Run R4 rebuilt every level from synthesis with the RTL of commit ada3ce7
and the flow of commit 3a9798a (partitions at 6 and 4 threads, top at 8).
The record ``fourth_pass.rst`` gives the changes, the stopped partial run
R4a and the causes behind these figures.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R4     lane         placement   +39.4       0           \-          0.10      \-     5,575       37,100
R4     lane         clock tree  +18.2       0           +6.2        \-        \-     \-          46,092
R4     lane         global      -8.0        -23.4       -0.7        0         \-     \-          46,614
R4     lane         final       +9.7        0           +7.9        \-        0      6,214       46,759
R4     recon        placement   -16.7       -166.1      \-          0.10      \-     5,286       34,921
R4     recon        clock tree  +2.2        0           +9.9        \-        \-     \-          41,723
R4     recon        global      +2.9        0           +7.9        0         \-     \-          41,779
R4     recon        final       +12.7       0           +4.7        \-        0      5,762       41,779
R4     top          placement   -52.2       -147.3      \-          0.10      \-     5,037       29,793
R4     top          clock tree  -86.3       -5,611.5    -49.1       \-        \-     \-          57,441
R4     top          global      -100.5      -10,968.8   -21.7       0         \-     \-          58,818
R4c    top          clock tree  -90.6       -5,919.6    -42.9       \-        \-     \-          57,371
R4c    top          global      -87.0       -14,099.5   -23.4       0         \-     \-          58,626
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

The lane's final row is after its ECO round (145 cells added, 0.32% of the
instances); the reconstruction unit's round found nothing to repair. The
top's R4 rows ran a draft of ``cts_top.tcl``, and R4c the committed script
of commit 9b84a88.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Open items (``signoff/pending``)
=====  ===========  =======  ===========================================================
S4     lane         PASS     none; setup +9.7 ps, hold +7.9 ps, IR drop 0.80%, clock-pin
                             slew 42.9 ps (TT)
S4     recon        PASS     none; setup +12.3 ps, hold +4.7 ps, IR drop 0.23%
=====  ===========  =======  ===========================================================

The project's own checks after S4: every chain shifts (lane 6,411 flops,
reconstruction unit 5,104), and the routed SLVT shares are 12.7% and 23.0%.

1.8 Top pins and clock offset (R5, R6)
--------------------------------------

Runs R5 and R6 rebuilt the top from its floorplan on the partitions of R4b,
at 8 threads: R5 with the flow of commit c05d07d less the latents-out span
and the reconstruction unit's clock offset, R6 with all of it, and R7 with
the trunk's rule at the minimum width as well. R6's detailed route was
stopped after 20 iterations with 44 violations left (its DRC column). The
record ``fifth_pass.rst`` gives the causes and the windows of the entropy
inputs.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R5     top          placement   +8.4        0           \-          0.10      \-     5,051       29,978
R5     top          clock tree  -14.4       -272.7      -41.7       \-        \-     \-          57,759
R5     top          global      -43.3       -5,814.4    -18.5       0         \-     \-          58,754
R6     top          placement   -6.4        -56.6       \-          0.10      \-     5,013       29,780
R6     top          clock tree  -5.5        -42.3       -36.4       \-        \-     \-          56,553
R6     top          global      -9.9        -202.9      -18.9       0         \-     \-          57,556
R6     top          detailed    \-          \-          \-          \-        44     \-          \-
R7     top          clock tree  -5.5        -5.5        -26.0       \-        \-     \-          56,743
R7     top          global      -34.4       -2,530.3    -5.9        0         \-     \-          58,133
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

1.9 Routed top, index output change and run R8
-----------------------------------------------

R7 went on through detailed routing, ECO, finish and GDS with the flow of
commit 3c2c309; R7e repeated its ECO stage in a scratch copy with the keep
rule of commit 2d1bf91. R8 rebuilt the reconstruction unit from synthesis
with the RTL of commit 2d1bf91 (6 threads), and the top from its floorplan
on it (8 threads), with the two-round ECO stage of commit c035832. The lane
is R4's. R8's detailed row is the ECO stage's reading of route.odb; its
first ECO round left 47 router violations and was dropped, and its second
round, finish, GDS and sign-off were not run. The record
``sixth_pass.rst`` gives the causes behind these figures.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R7     top          final       -11.7       -21.8       -44.8       \-        0      \-          58,133
R7e    top          final       -12.3       -19.6       -15.8       \-        0      \-          59,026
R8     recon        placement   +49.7       0           \-          0.10      \-     5,146       34,364
R8     recon        clock tree  +36.2       0           +9.1        \-        \-     \-          41,656
R8     recon        global      +17.2       0           +6.0        0         \-     \-          41,734
R8     recon        final       +22.0       0           +5.7        \-        0      5,656       41,734
R8     top          placement   -2.0        -15.5       \-          0.10      \-     5,013       29,762
R8     top          clock tree  -7.8        -7.8        -24.3       \-        \-     \-          56,745
R8     top          global      -49.4       -92.2       -28.4       0         \-     \-          58,303
R8     top          detailed    +4.8        \-          -26.3       \-        0      \-          58,303
R8     top          ECO round   +4.2        \-          -11.0       \-        47     \-          59,033
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Open items (``signoff/pending``)
=====  ===========  =======  ===========================================================
S5     recon        PASS     none; setup +25.6 ps, hold +5.7 ps, IR drop 0.25% (R8)
S5     lane         PASS     none; R4's database again, on the RTL of commit 2d1bf91:
                             setup +9.7 ps, hold +7.9 ps, IR drop 0.80%
S6a    top (R7e)    FAIL     ``--only timing,power,ir``: setup -12.3 ps, hold -15.75 ps
                             at FF (46 endpoints), slew 43 pins at up to 353.8 ps; IR
                             drop 0.68% and clocks pass (the rows for them had to go)
S6b    top (R8)     FAIL     ``--only timing`` on R8's route.odb, no ECO round: setup
                             +4.4 ps (met), hold -26.3 ps at FF (319 endpoints), slew 116
                             pins at up to 495.5 ps, clock-pin slew 112.4 ps at TT
=====  ===========  =======  ===========================================================

1.10 Top with ``clk`` on the north edge (R9)
--------------------------------------------

R9 rebuilt the top from its floorplan with the flow of commit 55b9d86:
``clk`` on the north edge over the H-tree's centre, and the ECO stage's
routing rule for large rounds. The partitions are R4's lane and R8's unit;
their ECO stages ran again under the new rule and wrote the same
databases. The detailed row is sign-off's way of reading route.odb, one
corner at a time on the ECO stage's extraction (SS for setup, FF for hold);
the ECO row is the stage's own reading after its first round (both corners),
whose database went to finish, since the second round was dropped.
The record ``seventh_pass.rst`` gives the causes behind these figures.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R9     top          placement   +13.0       0           \-          0.10      \-     5,017       29,740
R9     top          clock tree  +1.0        0           +1.0        \-        \-     \-          56,687
R9     top          global      -42.9       -436.2      -29.3       0         \-     \-          58,363
R9     top          detailed    -15.5       \-          -29.1       \-        0      \-          58,363
R9     top          ECO round   -8.3        \-          -4.8        \-        0      \-          58,738
R9     top          final       -8.3        -8.3        -4.8        \-        0      \-          58,738
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Open items (``signoff/pending``)
=====  ===========  =======  ===========================================================
S7     recon (B0)   OPEN     ``ldec_recon_b0:frozen`` (tool row); signoff 1.6d stops the
                             check as before; 27 checks pass
S8     top (R9)     FAIL     ``--only timing`` on R9's final database: setup -8.3 ps (1
                             endpoint, a clock-gate enable), hold -4.75 ps at FF (3 SRAM
                             write-data inputs), slew 64 pins at up to 387.2 ps; clocks
                             pass, and their pending row had to go
S8b    top (R9)     \-       placement, macros, grid, power, IR (0.76% VDD, 0.78% VSS)
                             and LVS pass; routing not ended at this commit; DRC not run
=====  ===========  =======  ===========================================================

1.11 R9's remaining checks and run R10
--------------------------------------

These runs completed R9's checks and timed the routed hierarchy flat at
``LANE_CIN`` 6. The record ``eighth_pass.rst`` gives their causes and the
ECO stage's change of commit f168f46.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
S9a    top (R9)     PASS     ``--only routing``: every net routed, no open or short, 27
                             minutes at ``-j 4``
S9b    top (R9)     PASS     ``--only gatesim``: every gate-level run passes; the row
                             ``ldec_top:gatesim`` had to go
S9c    recon (B0)   OPEN     ``--only frozen`` with signoff 1.6d: stops as in S7
SC3    top (R9)     PASS     ``make scan-check-ldec_top``: 7 chains, 36,780 flops
F3     flat (R9)    FAIL     0.926 ns: setup -25.0 ps (func, slow; the clock-gate
                             enable), into the unit -24.4 ps (``ent_sym_data[48]``),
                             hold -4.8 ps (fast), every other edge met
F3b    flat (R9)    FAIL     0.893 ns: setup -44.8 ps, into the unit -35.9 ps, hold
                             -4.8 ps; the starting point of the B0 rounds
S10    top (R10)    FAIL     whole run, ``-j 12 --record``, 104 minutes: setup -8.5 ps
                             (2 endpoints), 2 slew pins at up to 329.3 ps, hold +0.9
                             ps; the hold row no longer named a failure, which failed
                             the run; 27 checks pass, DRC and LVS among them
SC4    top (R10)    PASS     ``make scan-check-ldec_top``: 7 chains, 36,780 flops
F4     flat (R10)   FAIL     0.926 ns: setup -23.3 ps, all on ``ent_sym_data`` into the
                             unit; hold +0.9 ps; every other edge met
F4b    flat (R10)   FAIL     0.893 ns: setup -40.7 ps, into the unit -34.9 ps
=====  ===========  =======  ===========================================================

Run R10 repeated R9's ECO stage, finish and GDS with the flow of commit
f168f46 on R9's routed database (8 threads); the stages before it are R9's.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R10    top          ECO round   -7.5        \-          -3.9        \-        0      \-          58,788
R10    top          ECO round   -8.3        \-          +0.9        \-        0      \-          58,837
R10    top          final       -8.3        -10.6       +0.9        \-        0      \-          58,837
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

1.12 Clock offsets in the ECO stage and run R11
-----------------------------------------------

Run R11 repeated R10's ECO stage, finish and GDS on R9's routed database
with the ECO stage of commit d14ef06 (8 threads); the stages before it are
R9's. The record ``ninth_pass.rst`` gives the causes and the change.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R11    top          ECO round   -3.1        \-          -2.1        \-        0      \-          58,781
R11    top          ECO round   +2.1        \-          +3.5        \-        0      \-          58,844
R11    top          final       +2.1        0.0         +3.5        \-        0      \-          58,844
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
S11a   recon (B0)   OPEN     ``--only frozen`` with signoff 1.6d, tried again: stops as
                             in S7
S11    top (R11)    FAIL     whole run, ``-j 12 --record``, about 100 minutes: every check
                             passes (setup +2.1 ps, hold +3.5 ps, worst slew 319.9 ps,
                             static drop 0.78%, DRC, LVS, routing, clocks); failed only
                             on the setup and slew rows of S10, which named no failure
                             and were removed
SC5    top (R11)    PASS     ``make scan-check-ldec_top``: 7 chains, 36,780 flops
F5     flat (R11)   FAIL     0.926 ns: setup -8.7 ps, all on ``ent_sym_data`` into the
                             unit; hold +3.5 ps; every other edge met
F5b    flat (R11)   FAIL     0.893 ns: setup -30.9 ps, hold +3.5 ps
CM5    flat (R11)   \-       ``make clock-metrics-flat``: lanes +2.9 to +5.2 ps and the
                             unit -13.3 ps against the top's mean of 579.5 ps (SS); the
                             top's own spread 94.6 ps
=====  ===========  =======  ===========================================================

1.13 East symbol register and rebuild on a new machine (R12)
------------------------------------------------------------

Commit e7562b0 moved the entropy symbol input register from the unit to the
top, and the build machine was replaced, so every level was built again
from synthesis (lane 8 threads, unit 6, top 8). The record
``tenth_pass.rst`` gives the change, its proof, the stage figures and the
top's ECO stop. R12b is the B0 rounds on R12's partitions.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
S13    recon (R12)  PASS     whole run, ``-j 3 --record``: setup +53.9 ps, hold +7.5 ps,
                             static drop 0.20%; scan 4,987 flops, SLVT 22.98%
S14    lane (R12)   PASS     whole run, ``-j 3 --record``: setup +9.7 ps, hold +7.9 ps,
                             static drop 0.80%; the same database as R4's
S15    recon (B0)   OPEN     R12b, whole run: 27 checks pass (setup +42.3 ps at 0.893
                             ns, hold +7.5 ps); ``frozen`` stops as in S7 (tool row)
S16    lane (B0)    PASS     R12b, whole run: setup +8.2 ps, hold +7.9 ps at 0.893 ns;
                             frozen check, SLVT 12.69% and scan pass
\-     top (R12)    \-       not signed off: global route -31.0 ps, detailed -15.4 ps
                             before the ECO stage, whose first run stopped on GRT-0703;
                             after its two rounds the flow reads +8.4 ps, hold +8.0 ps
S17    top (R12)    FAIL     whole run, ``-j 12 --record``: 28 checks pass (setup +7.1
                             ps, hold +7.5 ps, static drop 0.76%, DRC, LVS, routing,
                             clocks, function checks); electrical fails on 1 slew pin
                             at 0.32 ns (pending row added after the run started)
SC6    top (R12)    PASS     ``make scan-check-ldec_top``: 7 chains, 36,781 flops
CM6    flat (R12)   \-       ``make clock-metrics-flat``: top mean 585.2 ps (SS), lanes
                             -5.0 to +8.5 ps and the unit -11.6 ps against it; the top's
                             own spread 92.5 ps
F6     flat (R12)   FAIL     0.926 ns: setup -4.8 ps, one path, ``ent_idx_ready`` into
                             the unit; hold +7.5 ps; every other edge met
F6b    flat (R12)   FAIL     0.893 ns: setup -31.2 ps, into the unit -16.3 ps
=====  ===========  =======  ===========================================================

1.14 Slew margin, assertion arming and run R13
----------------------------------------------

Commit f1873c4 holds slew to 97% of the limit in the ECO rounds, and commit
20cba9f arms the unit's east assertions after two reset edges in a row. The
record ``eleventh_pass.rst`` gives the causes, the ECO tables and the top's
stopped run. R13a is the unit and the top on f1873c4; R13 the unit on
20cba9f (6 threads) and the lane's ECO stage on f1873c4 (8 threads). T1 is
a first B0 round on a copy of R12's top.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
\-     top (R13a)   \-       stopped at detailed routing: placement +10.8 ps, global
                             route -54.5 ps (TNS -298.8 ps), hold -30.3 ps (FF)
\-     top (R13)    \-       ended in its placement stage when the build machine was
                             replaced; no figures
S18    lane (R13)   FAIL     whole run, ``-j 3 --record``: gatesim 6 of 12 (a unit
                             assertion at 1,000 ns from the random start with seed 2)
G3     recon RTL    PASS     Verilator bench with the old and new east file: the old
                             one stops as in S18, the new one passes
Q4     recon RTL    PASS     ``make equiv-east`` on 20cba9f; the three bad copies fail
S19    lane (R13)   PASS     whole run, ``-j 3 --record``: setup +9.2 ps, hold +7.6 ps,
                             static drop 0.80%; scan 6,411 flops, SLVT 12.66%
S20    lane (B0)    PASS     R13's B0 rounds, whole run: setup +8.2 ps, hold +7.3 ps at
                             0.893 ns, drop 0.83%; frozen check (2 moved of 1,402
                             allowed), SLVT 12.69%, scan
\-     recon (R13)  \-       sign-offs at both rates started; the machine was replaced
                             before they reported
T1     top (R12)    \-       B0 round 1 on a copy: 136 threshold swaps, one clock gate
                             enable left at -4.0 ps, made -9.2 ps by ``repair_timing``;
                             stopped for lack of memory in detailed routing
=====  ===========  =======  ===========================================================

1.15 Rebuild on a new machine and B0 round guard (R14)
------------------------------------------------------

The build machine was replaced, so every level was built again from
synthesis (lane 8 threads, unit 6, top 8) on the flow of commit b4d5939,
whose B0 round guards ``repair_timing`` and repeats slow clock gate
enables. The record ``twelfth_pass.rst`` gives the stage figures, the
probes and the top's run.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
\-     lane (R14)   \-       same ECO database as R13 (checksum 47e39a0), so S19 stands
S21    recon (R14)  PASS     whole run, ``-j 3 --record``: setup +67.0 ps, hold +8.1 ps,
                             static drop 0.21%; scan 4,986 flops, SLVT 22.89%
S22    recon (B0)   OPEN     R14, both rounds write through: 27 checks pass (setup +34.0
                             ps, hold +8.1 ps at 0.893 ns); ``frozen`` stops (tool row)
S23    lane (B0)    PASS     R14 with the guarded round: setup +8.2 ps, hold +7.3 ps at
                             0.893 ns, drop 0.83%; frozen check, SLVT 12.69% and scan
P1     lane (B0)    \-       round 1 with the guard forced to take back: 3 sizes and a
                             pin swap restored, 15 nets routed again, 0 violations
W1     lane (A0)    \-       ``repair_timing`` drops the wires of the nets it touches;
                             Tcl master swaps and pin reconnections keep them
\-     top (R14)    \-       global route -17.7 ps (TNS -541.8 ps), hold -28.8 ps (FF),
                             no overflow; detailed route 0 violations; ECO round 1 kept
                             (setup +8.9 ps, hold -9.8 ps at FF, 49 slew misses at the
                             97% limit, 1,265 cells added, full reroute clean); round 2
                             kept (setup +9.2 ps, hold +2.5 ps at FF, 3 slew misses)
F7     flat (R14)   PASS     0.926 ns: setup +7.6 ps, hold +2.5 ps; every partition edge
                             met (first time on the routed hierarchy)
F7b    flat (R14)   \-       A0 hierarchy at 0.893 ns: setup -23.8 ps inside the levels,
                             hold +2.5 ps; every partition edge met (B0 starting point)
SC7    top (R14)    PASS     ``make scan-check-ldec_top``: 7 chains, 36,781 flops
CM7    flat (R14)   \-       top registers mean 586.0 ps, spread 66.9 ps (SS); lanes
                             -2.5 to +7.2 ps and the unit -8.7 ps against the mean
=====  ===========  =======  ===========================================================

2. Function runs
================

The bench, model and reset runs are listed below.

====  ========  ===============================================  =================================================
Run   Commit    Command                                          Result
====  ========  ===============================================  =================================================
S1    f3298e1   flow and Yosys synthesis of the lane             40,850 cells at ``LANE_CIN`` 8 (``lane_cin.rst``)
B1    f3298e1   ``signoff run ... --only design,bench``          10 of 10 runs pass, tile_cycles 571,743
B2    ac0db83   ``signoff run ... --only design,bench``          10 of 10 runs pass, tile_cycles 571,750,
                                                                 symbol_write_latency 5, lane_macs 32
M1    ac0db83   ``signoff run ... --only mutants`` (top)         pass; survivors 26, 32 and 94 (section 3)
B3    19dc3f1   ``signoff run ... --only design,bench``          10 of 10 runs pass with the tighter reset check
M2    19dc3f1   ``signoff run ... --only mutants`` (top)         pass; survivors 32 and 94 (26 now caught)
C1    4edf8f3   ``.ci/run`` in a fresh clone, empty ``HOME``     17 passed, 0 failed in about 19 minutes; mutants
                                                                 29 of 30 and 19 of 20; the lane placed again at
                                                                 -6.2 ps and 11.9% SLVT, as in P4
X1    9e79709   ``scripts/reset_x_check.sh``                     PASS: no control output unknown after reset
B4    e5bb15a   ``signoff run ... --only design,bench``          10 of 10 items pass (6 runs, 26.5 s of simulation)
V1    e5bb15a   ``signoff run ... --only coverage``, each level  lines and branches 100% (lane, recon), top
                                                                 99.66% and 99.54%, 100% with two exclusions
M3    e5bb15a   ``signoff run ... --only mutants``, each level   lane 30/30, 18/20; recon 30/30, 19/20 (was
                                                                 25/30 before B4); top 30/30, 19/20
SC1   722cc80   ``make scan-check``, ``check-floorplan``         every chain shifts and traces on the placed
                                                                 levels; each check fails on a broken chain
SC2   eca452f   ``make scan-check-ldec_recon`` on R1             PASS, 5,101 flops, 2,048 bits compared
C2    392a80e   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 24 minutes on a busy
                ``NUM_CORES=4``                                  machine; mutants at all three levels pass
C3    86e804d   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 25 minutes
                ``NUM_CORES=3``
M4    bfcea0b   ``signoff run ... --only mutants``, lane, top    lane 30/30, 18/20; top 30/30, 19/20 (same survivors)
G1    2096184   ``signoff run ... --only gatesim``, recon        48 of 48 gate-level runs pass once the bench's
                                                                 neighbours wait for the first reset; before, every
                                                                 run failed at the second clock edge
B5    2096184   ``signoff run ... --only design,bench``          10 of 10 runs pass
B6    fbed0fe   ``signoff run ... --only design,bench``          10 of 10 items pass at ``LANE_CIN`` 6,
                                                                 tile_cycles 778,916, lane_macs 24
V2    fbed0fe   ``signoff run ... --only coverage``, each level  lines and branches 100% (top with the two
                                                                 exclusions)
M5    d39ade8   ``signoff run ... --only mutants``, recon, top   recon 30/30, 19/20; top 30/30, 18/20 (section 3);
                                                                 lane 30/30, 19/20 at fbed0fe
X2    fbed0fe   ``scripts/reset_x_check.sh``                     PASS: no control output unknown after reset
C4    83e308f   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 38 minutes beside
                ``NUM_CORES=3``                                  the top's flow at 12 threads; mutants pass at every level
G2    c93bece   failing S2 gate-level run, traced alone          a reset edge on a clk edge from the bench's guard
                                                                 (``third_pass.rst``, section 1); fixed in
                                                                 d39ade8
Q1    3408d2f   Yosys miter, old and new ``ldec_recon_east``     proved equal from a reset with free inputs; fails
                                                                 on data while invalid and on a head/tail swap
B7    3408d2f*  ``signoff run ... --only design,bench`` (top)    10 of 10 before the new reset case
V3    3408d2f*  ``signoff run ... --only coverage``, recon, top  lines and branches 100%
M6    3408d2f*  ``signoff run ... --only mutants``, recon, top   recon 30/30, 19/20; top 29/30, 18/20 (new survivor
                                                                 15: the writer's reset stuck at 1)
B8    ada3ce7   ``signoff run ... --only design,bench``          10 of 10 (top), 9 of 9 (recon) with the core reset
                                                                 after written symbols
B9    ada3ce7   bench with the writer's reset tied high          FAIL in both reset runs, so the case catches
                                                                 mutant 15
B10   ada3ce7   ``signoff run ... --only design,bench``          10 of 10, 9 of 9, tile_cycles 778,916, latency 5
V4    ada3ce7   ``signoff run ... --only coverage``, each level  100% lines and branches (top with two exclusions)
M7    ada3ce7   ``signoff run ... --only mutants``, recon, top   recon 30/30, 19/20 (survivor 102); top 30/30,
                                                                 18/20 (95, 108)
X3    ada3ce7   ``scripts/reset_x_check.sh``                     PASS
Y1    ada3ce7   ``make synth-ldec_top``                          27,321 cells at ``LANE_CIN`` 6
C5    609c467   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 25 minutes beside
                ``NUM_CORES=3``                                  two helpers' runs; mutants pass at every level
B11   2d1bf91   ``signoff run ... --only lock,design,bench``     9 of 9 (recon) and 10 of 10 (top) runs pass with
                                                                 the new index output; tile_cycles 778,916,
                                                                 symbol_write_latency 5
C7    1047d58   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 45 minutes beside
                ``NUM_CORES=3``                                  the top's ECO run; mutants pass at every level
C8    55b9d86   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 25 minutes beside
                ``NUM_CORES=3``                                  R9's ECO stage; mutants pass at every level
C9    b0bb59d   ``.ci/run`` in a fresh clone, empty ``HOME``,    21 passed, 0 failed in about 26 minutes; mutants
                ``NUM_CORES=3``                                  pass at every level
Q2    e7562b0   ``make equiv-east`` (``sby``)                    proved: the top's east symbol register and the
                                                                 new east logic equal the unit's old east logic;
                                                                 two bad copies fail
B12   e7562b0   ``signoff run ... --only design,bench`` (top)    10 of 10 runs pass, tile_cycles 778,916,
                                                                 symbol_write_latency 5
B13   e7562b0   ``signoff run ... --only lock,design,bench``     9 of 9 (recon)
V5    e7562b0   ``signoff run ... --only coverage,mutants``      lines and branches 100% (two exclusions);
                (top)                                            mutants 30/30, 18/20 (survivors 95, 108)
C10   68390af   ``.ci/run`` in a fresh clone, empty ``HOME``,    22 passed, 0 failed in about 21 minutes beside
                ``NUM_CORES=3``                                  R12's top; the new proof among them
Q3    4d1d51c   ``make equiv-east`` with the east index          proved against the unit of 500fc61; three bad
                register                                         copies fail
B14   4d1d51c   ``signoff run ... --only design,bench`` (top)    10 of 10 runs pass, tile_cycles 778,916, latency 5
V6    4d1d51c   ``signoff run ... --only coverage,mutants``,     100% lines and branches; top 30/30, 18/20; recon
                top and recon                                    30/30, 19/20 (survivor 101)
C11   2bc71f9   ``.ci/run`` in a fresh clone, empty ``HOME``,    22 passed, 0 failed in about 31 minutes beside
                ``NUM_CORES=4``                                  R14's top routing; mutants pass at every level
====  ========  ===============================================  =================================================

A star marks sources that held the symbol writer's reset register before
its commit (ada3ce7).

3. Surviving mutants
====================

Run M1 caught enough mutants for both bars, and three survived. The bench
then gained a check of the reset release timing (run M2, mutant 26 caught),
and a table run that rewrites scales and head registers mid-tile against a
reference written from the specification (run M3, mutant 32 caught at the
top, and five reconstruction-unit mutants that had put that level under its
bar). Mutants are drawn at every level since M3.

At ``LANE_CIN`` 6 (commit fbed0fe) reconstruction-unit mutant 23 survived.
It drops the carry stop at bit 14 of entry 14's compare for element 5,
which shows only for an entry with bit 14 set and bit 15 clear against a
scale below 2^14 whose bits 13:8 exceed the entry's. The table run's random
entries never made that pair. Every table round now writes every other
entry as a power of two 2^j, with j moving on at each pass over the table,
so every scale from 256 (from 1 below bit 8) up to 2^j - 1 carries into bit
j of that entry's compare. The run counts 3,070 such scales in 15 rounds
and fails below 64 a round (seen to fail with the powers switched off).
Mutant 23 now fails the table run (run M5).

These survive, and no legal input shows them at a port:

* top 108 (109 in S10's draw): the ``HEAD_PRE`` case match of ``head_step_d`` is inverted.
  ``head_step_q`` leaves 0 only in ``HEAD_RUN``, which ends only on the
  step that returns it to 0, and ``pre_q`` is 3 throughout ``HEAD_RUN``.
  The sequencer with this mutant was proved equivalent to the original
  from a zero start with free inputs (Yosys miter, ABC ``dprove``). The
  same setup finds the ``HEAD_RUN`` match inverted to differ.
* top 95 (94 before): the high-half merge register of the symbol writer is
  clocked on every beat. The first beat of a channel-row then writes a
  different stale upper half, which the second beat overwrites before the
  latents are read back.
* lane 100: the requantizer's ``active`` flag loses its reset. Every legal
  core reset (at least 43 clock cycles) outlasts the 16-cycle
  requantization, and every row rewrites all 16 hidden channels before its
  head phase.
* recon 102 (106 and 107 in earlier draws): the index pipeline's valid bits lose their
  reset. The gather register is reset, so the 4-stage pipeline empties
  within 5 cycles of any legal reset.

Lane mutant 106 of the earlier draws (a window slot's clock gate) is not in
the draw at ``LANE_CIN`` 6.
