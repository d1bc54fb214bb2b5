.. ===========================================================================
.. ninth_pass.rst : clock offsets in the ECO stage and run R11
.. ===========================================================================

=======================================
Clock offsets in the ECO stage and R11
=======================================

This record covers the causes of run R10's last misses, the ECO stage's
change of commits 3698cdd and d14ef06 that addresses them, and run R11,
which repeats R10's ECO stage with that change on the same routed
database. The top used 8 threads. The partitions are R4's lane and R8's
unit, whose ECO stages ran again under the change and wrote the same
databases (same MD5 sums), so neither partition's views changed.

1. Causes
=========

**Lanes late against the top.** The clock stage matches each partition's
pin on estimated wires, corrected once by a global route. On R10's final
database the lanes' registers sat 18 to 37 ps after the mean of the top's
registers (``make clock-metrics-flat``, F4), against the goal of 15 ps.
A probe on R10's final database compared two measurements of each
partition's offset: the flat one (the partition's registers in the flat
netlist) and the top's own (the arrival at the partition's clock pin plus
the latency in its view, scaled by the ratio of late to midpoint arrival
on the top's registers). On extracted wires they agree within 2 ps
(lane 0 +36.1 against +36.8 ps, the unit -12.4 against -14.2 ps), so the
top's ECO stage can correct the offsets itself. Each lane's branch ends in
three or four ``BUFx12f`` delay stages of about 17 ps.

**The clock-gate enable.** The enable of
``u_weight_dealer/u_in_gate/u_icg`` comes from the port ``wgt_valid``,
whose budget counts from the top's mean register 262 ps after the gate's
clock. R10's two repeaters had cut the gate's setup time from 91.5 to
67.0 ps without closing the path. The probe tried two further remedies on
R10's final database:

===================================  ================  =====================
Remedy (probe, R10 final, SS)        Enable slack      Gate's registers
===================================  ================  =====================
None                                 -8.3 ps           ``in_data_q[28]`` at
                                                       609.3 ps
``BUFx2`` ahead of the gate's clock  +12.1 ps          about 20 ps later
Gate swapped from RVT to SLVT        +9.2 ps           593.5 ps (15.8 ps
                                                       earlier)
===================================  ================  =====================

The delay stage was dropped, because the gate's registers capture ports
and already sat 29.2 ps after the mean in sign-off S10, against the
port-skew limit of 46.3 ps: a stage of 20 ps would have broken that check.
The Liberty setup time of ``ICGx1`` at SS, at 40 to 80 ps of slew on both
pins, is about 67 to 72 ps in RVT, 52 to 57 ps in LVT and 44 to 50 ps in
SLVT.

**Short slow nets.** ``u_broadcast/_7625_/A1`` missed the slew limit on a
net with one load 26 um from its driver, a ``NOR2x1``. The stage's split
of slow nets leaves nets within 40 um alone, and ``repair_design`` reads
them from the placement estimate.

2. Change to the ECO stage
==========================

The first round of ``flow/scripts/eco.tcl`` gained three steps after
``repair_design`` (``doc/implementation.rst``, section 4):

* each partition whose registers are late against the top's mean by more
  than half a stage loses delay stages from its branch; the unit keeps the
  clock stage's offset of -12 ps;
* a clock gate whose enable misses the setup margin is swapped to the next
  faster threshold voltage while the enable's slack grows;
* a net with one load within 40 um that misses its slew on extracted wires
  gets the next stronger driver of the same function.

The top's ECO stage now reads the partitions' latency files, which are
among its inputs.

3. Run R11
==========

R11 is R10's routed top through the changed ECO stage, then finish and GDS
(``make NUM_CORES=8 gds-ldec_top``). The first round took five delay
stages off the lanes (two from lane 0, one from each other lane), swapped
the gate to SLVT (enable -13.4 to +7.5 ps before routing), sized one
driver (``u_broadcast/_7621_``, ``NOR2x1`` to ``NOR2x2``) and split or
repeated 49 nets. It routed every signal net again from the guides. The
second round split 14 more nets and routed its 135 changed nets
incrementally. Both rounds were kept.

==============================  ===========  ===========  ===========  ===========
Figure (flow, both corners)     route.odb    R10 final    R11 round 1  R11 round 2
==============================  ===========  ===========  ===========  ===========
Setup at SS (ps)                -13.4        -8.3         -3.1         +2.1
Hold at SS (ps)                 -3.7         +12.4        +3.3         +11.3
Hold at FF (ps)                 -29.1        +0.9         -2.1         +3.5
Slew misses                     111          2            15           0
Clock-pin slew at SS (ps)       112.5        64.4         64.4         64.4
Partition stages taken off      \-           \-           5            0
Cells added, resized, removed   \-           \-           423, 25, 5   63, 3, 0
Router violations               0            0            0            0
Run time                        \-           \-           79 minutes   45 minutes
==============================  ===========  ===========  ===========  ===========

The first round's worst setup path was ``u_broadcast/read_source_q[0]``
into ``select_data_q[157]`` (-3.1 ps), which the second round's setup
repair closed. The enable read -0.1 ps after the first round's route, and
the second round repeated it once more.

4. Own checks on R11
====================

=========================================  =================================
Run                                        Result
=========================================  =================================
``make metrics-final-ldec_top``            SLVT 11.08% (4,237 of 38,253
                                           cells), PASS
SC5, ``make scan-check-ldec_top``          PASS, 7 chains, 36,780 flops
F5, ``make flat-timing``                   setup -8.7 ps (func, slow), all
                                           on ``ent_sym_data`` into the
                                           unit; hold +3.5 ps (fast); every
                                           other edge met
F5b, ``make flat-timing CLK_PERIOD=893``   setup -30.9 ps, hold +3.5 ps; the
                                           starting point of the B0 rounds
``make clock-metrics-flat``                top mean 579.5 ps at SS, lanes
                                           +2.9 to +5.2 ps, unit -13.3 ps
=========================================  =================================

Every partition is now within 15 ps of the top's mean. The spread among
the top's own registers is 94.6 ps at SS, against the aim of 60 ps, and
was not worked on in this run.

The entropy symbol input still misses in flat timing, by 8.7 ps instead of
23.3 ps. Its window is closed by the budget rather than by the clocks. The
input may change from 0 ps to 65% of the period after the budget's
reference register, whose clock path splits from the unit's at the root of
the top's tree, so 5% OCV applies to the whole of both clock paths. At FF
the unit's flop is clocked 52.5 ps (late) after the reference (early) on
F4's worst hold path, and the input needs that much delay, plus hold time
and uncertainty, ahead of the flop. That is what the top's port hold
buffer and the unit's own six hold buffers provide (about 175 ps at SS),
and at SS the same delay breaks setup. With setup at -8.7 ps at SS and
hold at +4.8 ps at FF, moving the unit's clock later by the 10 ps at SS
that setup asks for takes about 6 ps of hold at FF, and fewer hold buffers
in the unit would break flat hold, so neither the clocks nor the unit's
minimum input delay can meet both. A register stage for the entropy symbol
inputs at the top, beside their pins, would give the path into the unit a
whole cycle and cost one cycle of symbol-to-write latency (5 of the 9
allowed). That is an RTL change after freeze and a rebuild of the top,
and it was not made in this run.

5. Sign-off S11 of R11
======================

``signoff run signoff/ldec_top.toml -j 12 --record`` on R11's final
database took about 100 minutes and wrote its figures to
``runs/signoff.csv``. Every check passed. The verdict was SIGNOFF FAIL,
because the pending rows for setup and slew, written for S10's misses, no
longer named a failure:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 3578 s
           fail pending/slew/*: nothing fails under the pending row ldec_top:electrical:slew/*: remove the row
   FAIL  slack        42 of 43 items passed, 3578 s
           fail pending/setup/*: nothing fails under the pending row ldec_top:slack:setup/*: remove the row
   SIGNOFF FAIL ldec_top (not signed off): 27 passed; failed: slack, electrical

Both rows were removed, and run S12 repeats the whole sign-off without
them (``runs/runs.rst``).

=================================  ==========================================
Check                              S11 (R11)
=================================  ==========================================
Setup, SS                          +2.1 ps, ``u_broadcast/read_source_q[0]``
                                   into ``select_data_q[157]``
Hold, FF                           +3.5 ps, ``u_symbol_writer/merge_high_q[57]``
                                   into ``u_sbuf6/u_ram/wd_in[121]``
Slew                               0 pins over; worst 319.9 ps at SS on
                                   ``u_weight_dealer/_1332_/Y`` (limit 320)
Clocks                             pass: clock-pin slew 43.8 ps at TT, port
                                   skew 25.4 ps at SS against a mean of
                                   539.9 ps (29.2 ps in S10)
Static drop                        0.76% VDD, 0.78% VSS (limit 2%)
DRC, LVS, routing, grid, macros    pass (DRC on 412 of 2,059 windows, as
                                   drawn by the tool)
Function checks                    pass: bench, coverage, mutants (survivors
                                   95 and 109, as in S10), gate-level runs,
                                   equivalence, RTL, crossings
Power                              164.3 mW, with the activity of the
                                   bench's workload
=================================  ==========================================

The flow's final report and sign-off agree on setup and hold to 0.1 ps.
The margins are thin at every figure, which the B0 rounds must allow for.

6. Open after R11
=================

* Flat timing of the entropy symbol inputs into the unit (section 4).
* The spread of the top's own registers, 94.6 ps at SS against the aim of
  60 ps.
* The top's B0 rounds, which start from R11's final database (F5b: -30.9
  ps of flat setup at 0.893 ns).

