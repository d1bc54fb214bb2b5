.. ===========================================================================
.. eighth_pass.rst : R9's remaining checks, flat timing and run R10
.. ===========================================================================

==============================================
R9's remaining checks, flat timing and run R10
==============================================

This record covers the checks that run R9's final top had not had (routing,
gate-level runs, scan shift), the first flat timing of the hierarchy at
``LANE_CIN`` 6, the cause of R9's last timing and slew misses, the change to
the ECO stage that addresses them, and run R10, which repeats R9's ECO
stage with that change. The top used 8 threads; the partitions are R4's
lane and R8's unit, unchanged.

1. Routing, gate-level runs and scan shift on R9
================================================

Sign-off's routing check on R9's final database (S9a,
``--only routing -j 4``) passed in 27 minutes: every net is routed, with no
open or short, and the technology LEF's rules hold. The gate-level runs
(S9b, ``--only gatesim -j 3``, 8 minutes) passed every run on the top's
final netlist; the only failing item was the pending row
``ldec_top:gatesim``, which no longer names a failure and was removed. The
failure of S2 (1 run of 48) had been traced to the bench's reset guard.

``make scan-check-ldec_top`` on R9's final database, with the routed lane
and unit, shifted every chain (SC3):

.. code-block:: text

   SCAN chain 0 length 5996: 2463 bits compared, 0 mismatches
   SCAN chain 1 length 88: 8371 bits compared, 0 mismatches
   SCAN chain 2 length 5052: 3407 bits compared, 0 mismatches
   SCAN chain 3 length 6411: 2048 bits compared, 0 mismatches
   SCAN PASS 7 chains, 8459 cycles
   scan_shift_check: PASS (ldec_top, 7 chains, 36780 flops)

2. Flat timing of R9
====================

``make flat-timing`` (F3, 0.926 ns) and ``make flat-timing CLK_PERIOD=893``
(F3b) read the final netlists and SPEF of R9's top, R4's lane (four times)
and R8's unit, in ``func`` and ``shift`` at the slow and fast corners.

=======================  ==================  ==================
Figure (flat, ps)        F3, 0.926 ns        F3b, 0.893 ns
=======================  ==================  ==================
Setup, func, slow        -25.0 (TNS -1094.7)  -44.8 (TNS -3966.1)
Hold, func, fast         -4.8                -4.8
Into the lane, setup     +74.9               +41.9
Out of the lane, setup   +62.5               +29.5
Into the unit, setup     -24.4               -35.9
Out of the unit, setup   +89.1               +77.6
Edge hold, worst (fast)  +14.9 (into unit)   +14.9 (into unit)
Shift, setup and hold    met                 met
=======================  ==================  ==================

The worst path inside the top is the clock-gate enable of R9's sign-off
miss (section 3). The one edge that misses is the entropy symbol input,
``ent_sym_data[48]`` into ``u_recon/u_east/symbol_data[48]``. Its path
carries the top's port hold buffer and five hold buffers of the unit's own
flow, about 175 ps at SS, and ``make clock-metrics-flat`` shows the
clocks that frame it:

==============  ===================  ==========================
Group (slow)    Mean latency (ps)    Against the top's mean (ps)
==============  ===================  ==========================
ldec_top        580.7                0
u_lane0         616.3                +35.6
u_lane1 to 3    599.8 to 602.3       +19.1 to +21.6
u_recon         566.5                -14.2
==============  ===================  ==========================

In the flat design the port budgets count from the mean over every register
(595.7 ps), 14.0 ps later than the top's own mean, because the lanes' 25,644
registers sit late. The symbol input is therefore launched 14 ps later
than in the top's sign-off, and captured 14 ps early by the unit. The
global route report of R9 gives the same offsets on routed wires (lanes
+16.8 to +32.6 ps, unit +9.9 ps), while the clock stage had balanced each
partition to within half a delay stage on estimated wires. The lanes'
offsets break the goal of 15 ps, and the symbol input misses by 24.4 ps.
The fix, for the next run from the clock stage, is to balance the partition
pins on routed wires or against the offsets that routing adds, with finer
delay stages than the present ``BUFx2`` of about 45 ps. It was not made in
this pass, because the top would have to be rebuilt from its clock tree.

3. Misses of R9 and the ECO stage
=================================

The three classes that sign-off S8 found on R9 share one cause. The ECO
stage's ``repair_design`` judges a net by its placement estimate, which on
long M2 and M3 wires reads about a third of the extracted slew:

===================================  ===========  ===============
Pin (R9 final, SS)                   Extracted    Placement estimate
===================================  ===========  ===============
``u_broadcast/_6177_/B``             387 ps       130 ps
``u_broadcast/_6387_/B``             364 ps       140 ps
``u_weight_dealer/_1389_/Y``         365 ps       238 ps
``u_weight_dealer/u_in_gate/u_icg/ENA``  156 ps   86 ps
===================================  ===========  ===============

The net of the first pin has 24 loads over 55 um, driven by a ``BUFx6f``
at one end, with 7.1 kOhm of extracted resistance. Scaling the estimate's
resistance by 2 or 2.5 did not bring the estimate to the extraction and
raised the count of estimated misses to 291 and 703, so the stage now acts
on the extraction itself: after ``repair_design`` it reads the slew report
again, repeats single-load nets halfway and splits multi-load nets at the
widest gap between their loads. The gate enable gets a repeater halfway
along its wire when it misses setup over more than 40 um
(``doc/implementation.rst``, section 4).

On R9's first-round database, with the flow's estimate for the new nets,
the new steps split or repeated 47 nets and repeated the one enable; the
slew misses fell from 64 to 1 and the enable's setup rose from -8.3 to
+0.9 ps before timing repair. Hold repair then added 8 buffers on the SRAM
write-data inputs (+8.0 ps at FF), but the worst setup read -9.2 ps again
afterwards, on the same enable through a falling edge after a pin swap of
setup repair. These are estimates; the stage's rounds are judged on the
extraction after routing.

The lane's ECO stage ran again under the change and wrote the same
database (its slew report after ``repair_design`` is empty), and so did
the unit's, which has nothing to repair, so neither partition's finish or
views changed.

4. Run R10
==========

R10 is R9's routed top (the same floorplan, tree, global and detailed
route) with the ECO stage of commit f168f46 (``make NUM_CORES=8
gds-ldec_top``). Its first round added and resized more than 150 cells, so
it routed every signal net again from the guides; the second round routed
its 105 changed nets incrementally, clean after four iterations. Both rounds
were kept.

==============================  ===========  ===========  ===========
Figure (flow, both corners)     route.odb    round 1      round 2
==============================  ===========  ===========  ===========
Setup at SS (ps)                -13.4        -7.5         -8.3
Hold at SS (ps)                 -3.7         +5.2         +12.4
Hold at FF (ps)                 -29.1        -3.9         +0.9
Slew misses                     111          16           2
Clock-pin slew at SS (ps)       112.5        64.4         64.4
Nets split or repeated          \-           49           12
Enables repeated                \-           1            1
Cells added, resized            \-           425, 23      49, 3
Router violations               0            0            0
Run time                        \-           72 minutes   39 minutes
==============================  ===========  ===========  ===========

The second round's setup grew by 0.8 ps while hold at FF shrank by 4.8 ps,
within the keep rule. Against R9 the stage ended with hold met at both
corners in the flow's reading and 2 slew misses instead of 64. The worst
setup path is still the enable of ``u_weight_dealer/u_in_gate/u_icg``:

.. code-block:: text

   370.4  950.1 ^ input external delay
   51.4 1030.3 ^ u_weight_dealer/_0874_/Y (AND3x4_ASAP7_75t_SL)
   53.1 1083.5 ^ u_weight_dealer/u_in_gate/rebuffer14019/Y (BUFx12f_ASAP7_75t_SL)
   40.6 1124.1 ^ eco_enable_0/Y (BUFx6f_ASAP7_75t_SL)
   29.3 1153.4 ^ eco2_enable_0/Y (BUFx6f_ASAP7_75t_L)
    3.7 1157.1 ^ u_weight_dealer/u_in_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
   11.5 1243.6 ^ u_weight_dealer/u_in_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
  -67.0 1148.8   library setup time
          -8.3   slack (VIOLATED)

The two repeaters took the gate's setup time from 91.5 to 67.0 ps, but
their own delay used up most of that gain: the wire and gate setup after
the ``rebuffer`` went from 143.1 to 140.6 ps. The path crosses about 250
um, from the port on the north edge at x = 358 um down to the weight
dealer and east to the gate at x = 510 um, and the gate is clocked at
317.6 ps (SS, early) against the budget's reference register at 579.7 ps,
262 ps earlier. A probe on R10's ECO database found the gate's 136
registers with +223.0 ps of setup on the paths they launch, +115.1 ps on
the paths they capture and +11.3 ps of hold on the latter. A clock gate
whose enable comes from a port can therefore take one delay stage ahead of
it (about 25 ps at SS, 12 ps at FF) without harm once hold repair pads the
captured inputs. That is the next attempt, in the clock stage of the top.

The two slew misses left in the flow's reading are
``u_broadcast/_7625_/A1`` (329.3 ps), on a net with one load 26 um from
its driver, which the stage leaves to ``repair_design`` since its wire is
short, and ``u_broadcast/_5070_/Y`` (320.05 ps). The routed SLVT share of
the top is 11.07% (``make metrics-final-ldec_top``). The picture
``runs/ldec_top_route.png`` is now R10's final database.

5. Sign-off S10 of R10
======================

``signoff run signoff/ldec_top.toml -j 12 --record`` on R10's final
database took 104 minutes and wrote its figures to ``runs/signoff.csv``. It
is the top's first whole sign-off run at ``LANE_CIN`` 6. Its verdict was
SIGNOFF FAIL, for one reason that this commit removes: the pending row for
hold no longer named a failure. With the rows of this commit the same
results read SIGNOFF OPEN, on the two rows below; that verdict was not run
again.

=================================  ==========================================
Check                              S10 (R10)
=================================  ==========================================
Setup, SS                          -8.5 ps, 2 of 16,058 endpoints, 10.8 ps
                                   in all: the ``u_in_gate`` enable of
                                   section 4, and
                                   ``u_broadcast/select_data_q[157]`` at
                                   -2.3 ps from ``read_source_q[0]``
                                   through five select buffers
Hold, FF                           +0.9 ps (met)
Slew                               2 pins at SS: 329.3 ps at
                                   ``u_broadcast/_7625_/A1``, 320.0 ps at
                                   ``u_broadcast/_5070_/Y``
Clocks                             pass: clock-pin slew 43.8 ps at TT, port
                                   skew 29.2 ps at SS against a mean of
                                   539.7 ps
Static drop                        0.76% VDD, 0.78% VSS (limit 2%)
DRC, LVS, routing, grid, macros    pass (DRC on 412 of 2,059 windows, as
                                   drawn by the tool; LVS traced to the
                                   cells' and partitions' pins)
Function checks                    pass: bench, coverage, mutants (survivors
                                   95 and 109, the symbol writer's merge
                                   gate and the sequencer's ``HEAD_PRE``
                                   match of section 3 of the run table),
                                   gate-level runs, equivalence, RTL,
                                   crossings
Power                              164.4 mW, with the activity of the
                                   bench's workload
=================================  ==========================================

The hold margin is thin (0.9 ps at FF), and the flow's own reading agrees
with sign-off's to 0.2 ps on setup and hold.

6. Own checks on R10
====================

The project's own scripts were run on R10's final database with R4's lane
and R8's unit:

=========================================  =================================
Run                                        Result
=========================================  =================================
SC4, ``make scan-check-ldec_top``          PASS, 7 chains, 36,780 flops
F4, ``make flat-timing``                   setup -23.3 ps (func, slow), all
                                           of it on ``ent_sym_data`` into
                                           the unit; hold +0.9 ps (fast);
                                           every other edge met
F4b, ``make flat-timing CLK_PERIOD=893``   setup -40.7 ps, into the unit
                                           -34.9 ps, hold +0.9 ps
``make clock-metrics-flat``                top mean 579.2 ps at SS; lanes
                                           +18.8 to +36.8 ps, unit -14.2 ps
``make metrics-final-ldec_top``            SLVT 11.07%, PASS (cap 28%)
=========================================  =================================

The clock-gate enable of section 4 does not show as a flat miss: in the
flat design its port budget counts from the mean over every register, and
the path reads above the into-unit miss. The into-unit miss and the lanes'
offsets are those of R9 (section 2), since R10 did not change the clock
tree.
