==========================================================
Tenth pass: east symbol register at the top, full rebuild
==========================================================

This record covers the runs from commit 500fc61 on: the move of the
entropy symbol input register from the reconstruction unit to the top, its
proof and function runs, and the rebuild of every level from synthesis on
a new build machine, whose build folder started empty.

1. East symbol register
=======================

1.1 Cause
---------

Flat timing of the routed hierarchy missed on ``ent_sym_data`` into the
unit in runs F3, F4 and F5 (-25.0, -23.3 and -8.7 ps at 0.926 ns), after
three different fixes in the ECO stage and the top's clock tree (records
``eighth_pass.rst`` and ``ninth_pass.rst``). The input may change from 0 ps
to 65% of the period after the budget's reference register, whose clock
path splits from the unit's at the root of the top's tree, so the 5% OCV
applies to the whole of both clock paths. At FF the unit's input register
was clocked 52.5 ps after the reference, so the path needed about 175 ps
of hold delay at SS, and the same delay broke setup there. No clock offset
and no minimum input delay met both (``ninth_pass.rst``, section 4).

1.2 Change
----------

The symbol input register now stands at the top, beside the east pins
(``sym_reset_q``, ``sym_valid_q`` and ``sym_data_q`` in ``ldec_top``). It
takes a beat when ``ent_sym_valid`` meets the gated ``ent_sym_ready``, as
the unit's own register did, and the unit takes the registered beat on its
new inputs ``sym_valid`` and ``sym_data``, in the same cycle as before. The
pins ``ent_sym_valid`` and ``ent_sym_data`` of the unit are gone; the
top's ports are unchanged. The path from the top's pins now ends on a flop
a few microns in, and the path into the unit has a whole cycle less the
unit's 25% share (``doc/constraints.rst``, section 5). The unit loses 65
flops and the top gains 66. The symbol-to-write latency stays 5 edges,
since the register only changed sides.

This is an RTL change after freeze, with the flat timing of runs F3 to F5
as its reason. It changes the reconstruction unit's pins, constraints and
sign-off configuration (``sym_valid`` and ``sym_data`` at 25%) and the
unit's pin list in the floorplan script.

1.3 Proof and function runs
---------------------------

=====  =========================================================  ===============================================
Run    Command                                                    Result
=====  =========================================================  ===============================================
Q2     ``make equiv-east``: ``sby`` miter of the unit's east      proved (ABC ``pdr``, 1 s) from two cycles of
       logic as at commit 500fc61 against the top's new           reset with every input free: ``index_pop``,
       register and the new east logic                            both gated handshake outputs, ``symbol_valid``,
                                                                  ``ent_idx_data`` while valid and
                                                                  ``symbol_data`` while valid agree at every
                                                                  cycle; the copy without the register's reset
                                                                  and the copy that takes the ungated ready
                                                                  both fail, as they must
B12    ``signoff run signoff/ldec_top.toml --only design,bench``  14 of 14 and 10 of 10 items pass; tile_cycles
                                                                  778,916, lane_macs 24, symbol_write_latency 5,
                                                                  the figures of B10
B13    ``signoff run signoff/ldec_recon.toml --only               2, 14 and 9 items pass
       lock,design,bench``
V5     ``signoff run signoff/ldec_top.toml --only                 lines 1,231 of 1,231 and branches 458 of 458
       coverage,mutants -j 1``                                    (the two state-default exclusions); mutants
                                                                  30 of 30 and 18 of 20, survivors 95 and 108
                                                                  as before (section 3 of ``runs.rst``)
=====  =========================================================  ===============================================

The proof's reference copy of the old module is kept beside it in
``tests/equiv``; it is not part of the design.

2. Partitions rebuilt (run R12)
===============================

The build machine was replaced, and its build folder started empty, so
every level was built again from synthesis with the flow of commit
e7562b0: the lane at 8 threads, the reconstruction unit at 6 threads,
side by side (``make NUM_CORES=8 gds-ldec_lane abstract-ldec_lane`` and
``make NUM_CORES=6 gds-ldec_recon abstract-ldec_recon``). The lane's RTL
and flow did not change since run R4, and its ECO stage wrote a database
whose checksum equals the one recorded for R4's lane in the last session
(``c8368f5``), so the flow repeats exactly at a fixed thread count on
another machine; its clock metrics and sign-off figures are R4's. The
reconstruction unit is new: the east symbol register left it.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R12    lane         global      -8.0        -23.4       -0.7        0         \-     \-          \-
R12    lane         final       +9.7        0           +7.9        \-        0      6,214       44,775
R12    recon        global      +17.7       0           +9.0        0         \-     \-          \-
R12    recon        final       +50.6       0           +7.5        \-        0      5,701       39,961
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

The final rows are the ECO stage's own reading (both corners on its
extraction); neither level had anything left to repair at 0.926 ns, and
both rounds wrote their input through. The unit's setup slack rose from
+22.0 ps (R8) to +50.6 ps, as its worst paths had run from the east input
register that it no longer holds.

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
S13    recon (R12)  PASS     ``make NUM_CORES=3 signoff-ldec_recon``: 27 checks pass;
                             setup +53.9 ps, hold +7.5 ps, static drop 0.20% (VDD),
                             clock-pin slew 23.8 ps at TT, mutants 30/30 and 19/20,
                             lines and branches 100%; then the project's scripts: scan
                             PASS (1 chain, 4,987 flops), SLVT 22.98%, clock metrics
S14    lane (R12)   PASS     ``make NUM_CORES=3 signoff-ldec_lane``: 28 checks pass;
                             setup +9.7 ps, hold +7.9 ps, static drop 0.80% (VSS),
                             mutants 30/30 and 19/20; scan PASS (6,411 flops), SLVT
                             share and clock metrics as R4
=====  ===========  =======  ===========================================================

3. B0 partitions (run R12b)
===========================

The B0 rounds ran on R12's partitions at 4 threads (lane) and 3 threads
(unit), as ``make eco-b0-LEVEL``, and each result was signed off at
0.893 ns with ``make signoff-b0-LEVEL`` (sign-off, then the frozen check,
SLVT share and scan shift on the B0 database).

=========================  ==================  ==================
Figure                     lane                reconstruction unit
=========================  ==================  ==================
Setup before round 1       -23.3 ps (TNS       +39.0 ps
                           -304.2 ps)
Round 1                    88 threshold        written through
                           swaps, 91 resized,
                           2 moved, 16 nets
                           rerouted
Round 2                    1 resized           written through
Added or moved, all        2 of 1,402 allowed  0 of 1,243 allowed
rounds
SLVT share                 12.69%              22.98%
Sign-off                   S16: PASS, setup    S15: OPEN on the
                           +8.2 ps, hold       ``tool:`` row of
                           +7.9 ps, drop       ``frozen``; 27
                           0.83%               checks pass, setup
                                               +42.3 ps, hold
                                               +7.5 ps
Frozen check               PASS                PASS
Scan shift                 PASS, 6,411 flops   PASS, 4,987 flops
=========================  ==================  ==================

The setup figures before and within the rounds are the rounds' own
readings at 0.893 ns; the sign-off rows are ``signoff``'s. S15 first ran
on a B0 configuration that lacked the budget of the unit's new
``sym_valid`` and ``sym_data`` inputs, and its ``sdc`` check failed on
those 65 ports; the configuration gained the budget (25%, as at A0) and
S15 ran again in full. With no change in either round the unit's B0
database is its A0 database, and signoff stops the ``frozen`` check with
'frozen.start is the final layout itself', as in S7, S9c and S11a.

4. Top of run R12
=================

R12's top was built from its floorplan on R12's partitions at 8 threads
(``make NUM_CORES=8 gds-ldec_top``), with the flow of commit e7562b0.

=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
Run    Level        Stage       Setup (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Area (um2)  Cells
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========
R12    top          placement   -20.1       -394.3      \-          \-        \-     5,168       30,251
R12    top          clock tree  +1.7        0           +0.7        \-        \-     \-          57,364
R12    top          global      -31.0       -5,651.7    -2.5        0         \-     \-          58,680
R12    top          detailed    -15.4       -242.6      -13.8       \-        0      \-          \-
=====  ===========  ==========  ==========  ==========  ==========  ========  =====  ==========  ========

The detailed row is the ECO stage's reading at the start of its setup
repair, after its electrical repair and clock edits (both corners on its
extraction of route.odb).

4.1 The gather unit's store path
--------------------------------

At placement (ideal clocks) and at global route the worst path runs from
``u_gather/product_shift_q`` into the channel store
(``u_gather/g_kind[*].g_pair[*].value_q``): the shift amount drives the
arithmetic shift of the product, the saturation test of its upper bits
and the 16-bit select, whose result fans out to 24 store groups. Its data
path is about 826 ps at SS on global-route parasitics. At R9's placement
the worst slack was +13.0 ps; at R12's it is -20.1 ps on this path. The
gather unit's RTL did not change; synthesis and placement of the top did,
since the top gained the east symbol register and the unit's pins moved.
At global route 430 of the 477 failing endpoints were in the gather unit,
and the product gate's branch arrived 25 ps after the store gates' instead
of 15 ps before them as at the clock tree, which the top's tree script
balances at placement only. Detailed routing took the miss to -15.4 ps
on 134 endpoints. No change was made for this path in this run.

4.2 ECO stage stopped by GRT-0703
---------------------------------

The first run of the ECO stage on R12's route stopped in its setup repair:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 657 GRT-0703

The global router raises GRT-0703 when it merges the routes of the two
nets of a removed buffer and finds no route segment at the buffer's pin.
By then the round had added 37 repeaters on long or slow nets, split
three clock leaves and inserted 14 buffers in its electrical repair, and
none of those new nets has a global route until the round is routed at
its end, so the first buffer removal next to one of them stops the run.
R11's rounds had not removed such a buffer. The stage's setup repair now
runs without buffer removal (commit of this record); the resizer then
met setup with 54 cells resized (53 of them threshold swaps) and hold
with 319 buffers, and the round went on to route. The partitions' ECO
stages removed no buffer in their repair at R12 (the lane's resized
three cells by threshold). Run again with the new script, both
partitions' ECO stages wrote the same databases as before (checksums
``c8368f5`` for the lane, ``9a70611`` for the unit), so their finish,
views and sign-offs S13 to S16 stand.

4.3 ECO rounds
--------------

=================================  ===========  ===========  ===========
Figure (ECO stage's reading)       before       round 1      round 2
=================================  ===========  ===========  ===========
Setup, SS                          -15.4 ps     -5.9 ps      +8.4 ps
Hold, SS                           -2.4 ps      +10.7 ps     +10.6 ps
Hold, FF                           -10.5 ps     +2.5 ps      +8.0 ps
Slew violations                    83           6            1
Clock pins over the slew target    25           12           12
Router violations                  0            0            0
Cells added, resized, removed      \-           373, 96, 4   55, 2, 1
Share of instances touched         \-           0.81%        0.10%
Routing                            \-           full, from   incremental,
                                                the guides   117 nets
Run time                           \-           80 minutes   44 minutes
=================================  ===========  ===========  ===========

The clock-pin slew target of the stage is read at SS (64.3 ps on 12 pins
after both rounds); sign-off's limit of 60 ps is at TT, which the top's
sign-off has not yet measured on R12.

Round 1 took four delay stages off late partition branches, split three
clock leaves and 37 slow nets, resized 54 cells for setup (53 threshold
swaps) and added 319 hold buffers. Its worst setup path is still the
gather unit's store path (``product_shift_q[1]`` into
``g_kind[2].g_pair[6].value_q[6]``, -5.9 ps). Round 2 took one more delay
stage off lane 0's branch, split six nets, swapped two cells' threshold
and added 41 hold buffers, and its routed reading met setup (+8.4 ps) and
hold (+8.0 ps at FF) with one slew miss left at the stage's margin. The
flow's final report of the finished database reads the same slacks. These
are the flow's figures; sign-off of R12's top has not been run.

5. Own checks on R12's top
==========================

=========================================  =================================
Run                                        Result
=========================================  =================================
``make metrics-final-ldec_top``            SLVT 11.09% (4,270 of 38,512
                                           cells), PASS
SC6, ``make scan-check-ldec_top``          PASS, 7 chains, 36,781 flops (the
                                           66 new top flops in, the unit's
                                           65 out)
F6, ``make flat-timing``                   setup -4.8 ps (func, slow), one
                                           path: ``ent_idx_ready`` into the
                                           unit's ``index_sent_q``; hold
                                           +7.5 ps (fast); every other edge
                                           met
F6b, ``make flat-timing CLK_PERIOD=893``   setup -31.2 ps (into the lanes),
                                           -16.3 ps into the unit, hold
                                           +7.5 ps; the start of the top's
                                           B0 rounds
=========================================  =================================

The symbol inputs no longer limit the unit's edge: they end on the top's
east symbol register, and the path into the unit from it has a cycle. The
miss that remains at 0.926 ns is the other entropy input,
``ent_idx_ready``, which still runs from the top's pin through the unit's
pin to the unit's index sent flag through one AND gate. It has the same
window as the symbol inputs had (the budget's 35% with the OCV of the
whole tree on both clock paths), and it had been hidden behind them: on
R11 the unit's worst edge path was the symbol data at -8.7 ps. The same
fix applies, a flop for the index handshake beside the east pins at the
top, which needs the top built again; it was not made in this session.
Sign-off of R12's top, its clock metrics and its B0 rounds were not run.

7. Sign-off S17 of R12's top
============================

``signoff run signoff/ldec_top.toml -j 12 --record`` on R12's final
database started once the GDS was written and took about 100 minutes.
Every check passed but one, and the verdict was SIGNOFF FAIL (28 passed;
failed: electrical):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 4597 s
           fail slew/func/SS: 1 pins over; worst u_broadcast/_4956_/Y 0.32 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst u_broadcast/_4956_/Y 0.32 ns (at most 0.32)

=================================  ==========================================
Check                              S17 (R12)
=================================  ==========================================
Setup, SS                          met: worst +7.1 ps (``timing/func/SS``)
Hold, FF                           met: worst +7.5 ps
Slew                               1 pin over at SS, ``u_broadcast/_4956_/Y``
                                   at 0.32 ns (limit 0.32 ns); listed in
                                   ``signoff/pending``
Static drop                        5.35 mV VDD, 5.18 mV VSS (0.76%, 0.74% of
                                   0.7 V; limit 2%)
Passed                             lock, size, design, structure, equiv,
                                   bench, coverage, gatesim, crossings, rtl,
                                   mutants, grid, LVS, power, DRC, macros,
                                   placement, IR, parasitics, corners,
                                   slack, clocks, constrained, exceptions,
                                   sdc
Routing                            pass (ended after the rest)
=================================  ==========================================

The slack figures are read from sign-off's own reports of S17 and agree
with its recorded figures (setup 0.007131 ns, hold 0.007471 ns). The
pending row for the slew pin was written while the run went on, so the
run judged the miss as a failure; the top is not signed off on slew.

6. East index register (after R12)
==================================

Flat timing F6 left one path: ``ent_idx_ready`` from the top's pin through
the unit's pin and one AND gate into the unit's index sent flag, -4.8 ps
at 0.926 ns, in the window that had closed the symbol inputs (section 1.1).
Commit 4d1d51c moves the sent flag to the top
beside the east pins (``idx_sent_q`` in ``ldec_top``): ``ent_idx_ready``
reaches it through one gate, the unit takes the flag on its new input
``idx_sent`` and gives its valid bit on ``idx_valid``, and the top forms
``ent_idx_valid`` from the two and its reset gate, as the unit did before.
The unit's pins ``ent_idx_valid`` and ``ent_idx_ready`` are gone; the top's
ports are unchanged. The unit's budget for ``idx_sent`` is 25%, as for the
symbol beat, and ``idx_valid`` keeps the east outputs' 65% plus 40 ps.

=====  =========================================================  ===============================================
Run    Command                                                    Result
=====  =========================================================  ===============================================
Q3     ``make equiv-east``, miter extended to both registers      proved against the unit's east logic of commit
                                                                  500fc61 with every input free; the copies
                                                                  without the symbol register's reset, with the
                                                                  ungated ready and with the flag set again while
                                                                  set all fail
B14    ``signoff run signoff/ldec_top.toml --only design,bench``  10 of 10 runs pass; tile_cycles 778,916,
                                                                  symbol_write_latency 5
E1     ``signoff run ... --early`` on the synthesized unit and    ``sdc`` and ``constrained`` pass at both levels
       top
V6     ``signoff run ... --only coverage,mutants``, top and       lines and branches 100% at both (top with the
       unit, ``-j 1``                                             two exclusions); mutants top 30/30 and 18/20
                                                                  (survivors 95, 108), unit 30/30 and 19/20
                                                                  (survivor 101, the index pipeline's valid
                                                                  bits without their reset, 102 in M7's draw)
=====  =========================================================  ===============================================

No level has been built on this RTL. The unit and the top must be built
again (the lane's inputs are unchanged, so its stages stay up to date),
then signed off, with flat timing of the new hierarchy.
