.. ===========================================================================
.. fifth_pass.rst : the top's pins, clock offset and route (R5, R6)
.. ===========================================================================

=========================================
Top pins, clock offset and route (R5, R6)
=========================================

Runs R5 and R6 rebuilt the top from its floorplan on the partitions of run
R4b (sign-off S4), at 8 threads. R5 moved pins only. R6 also compressed the
latents-out pins and set the reconstruction unit's clock ahead of the
top's registers (commit c05d07d). The partitions' floorplans were rebuilt
by the changed floorplan script and came out byte for byte the same, so
none of their later stages ran again.

1. Cause
========

On R4c (commit 1cdc432) the top's global route read -87.0 ps from
``hyp_valid`` into ``u_hyp_loader/hyp_ready`` and -82.4 ps from
``lat_ready`` into the latents-out data registers. Both were wire, not
logic, as the placed locations show:

.. code-block:: text

   hyp_valid                     pin   (11.9, 281.8)
   u_hyp_loader/place13586       BUFx12f (177.1, 228.4)    122.0 ps
   u_hyp_loader/hyp_ready$_SDFF  SDFHx1  (268.2, 168.8)
   lat_ready                     pin   (353.9, 0.0)
   u_latents_out/_5080_          AO21x2  (409.6, 99.1)     130.0 ps

The hyperprior handshake stood at the far west end of its span, 370 um
from the loader's state registers in the band, and the weight handshake at
the west end of its own span, so the one north reset register that gates
both ready outputs had pins 350 um apart (R4c placement -52.2 ps). The
``clk`` pin stood 120 um below the band, which costs the trunk a stage.

2. Changes
==========

The changes of the floorplan script are listed below.

===========================  ==================================  =================================
Pins                         R4c                                  R5 and R6
===========================  ==================================  =================================
``clk``                      west, among the other west pins      west, alone at the band (179.2 um)
``hyp_valid``, ``hyp_ready``  west end of the hyperprior span      east end (344.9 um), beside the
                                                                  weight handshake (358.4 um)
``lat_valid``, ``lat_ready``  west end of a span of 343 um         middle of the data; span 343 um
                                                                  (R5), 180 um under the stage (R6)
Register port, resets, scan  one run over the west edge          register port above the band,
                                                                  resets, ``cfg_clk`` and scan below
===========================  ==================================  =================================

After R5 the latents-out registers (256 data and 774 entry registers)
still gathered in x 357 to 476 um, above a span of 343 um, and
``lat_ready`` ran 110 um to the stage. R6 puts the 258 pins in x 332.5 to
512.5 um, under the registers.

R5 left the reconstruction unit's branch about 30 ps late on estimated
wires, with setup misses on its entropy outputs (``ent_idx_data[45]``,
-11.8 ps at the clock stage) and the worst hold miss on its entropy
inputs (``ent_idx_ready``, -41.7 ps at FF), while those inputs' setup had
room. Both want an earlier clock, so ``cts_top.tcl`` balances that branch
to 12 ps ahead of the top's registers (``branch_offsets``) in R6.

3. Results
==========

The figures of the three runs are compared below. Clock-stage figures are
on estimated wires, global-route figures on the global route's parasitics,
and all are the flow's own, at the slow corner unless marked.

==============================================  ================  ================  ================
Figure                                          R4c               R5                R6
==============================================  ================  ================  ================
Placement setup (ideal clocks)                  -52.2             +8.4              -6.4
Clock stage: top register mean (range)          757.5 (709.8 to   702.4 (654.6 to   692.6 (650.0 to
                                                790.8)            739.1)            727.7)
Clock stage: setup, hold at FF                  -90.6, -42.9      -14.4, -41.7      -5.5, -36.4
Clock stage: hold buffers                       5,465             5,699             388
Global route: setup                             -87.0             -43.3             -9.9
Global route: hold at FF, at SS                 -23.4, -12.5      -18.5, -10.7      -18.9, +7.4
Global route: hold buffers                      962               581               2
Global route: top register mean                 688.6             647.2             646.4
Partition offsets as reported (lanes; recon)    19.1 to 30.4;     23.2 to 40.2;     25.4 to 32.2;
                                                30.0              34.9              27.7
Global route overflow                           0                 0                 0
==============================================  ================  ================  ================

The offsets are those of ``groute_partitions.txt``, which reads about
31 ps high (``top_clock_tree.rst``, section 4). The worst paths at R6's
global route are listed below.

.. code-block:: text

   max slow  -9.9   lat_ready             u_latents_out/lat_data[22]$_DFFE_PP_
   min fast  -18.9  hyp_data[178]         u_hyp_loader/beat_data[178]$_DFF_P_
   min fast  -13.6  u_hyp_loader/wr_data[169]  u_hyp_loader/beat_data[165]$_DFF_P_
   min fast  -11.0  ent_idx_ready         u_recon

R6's clock stage inserted 388 hold buffers for 3,467 endpoints, against
5,699 in R5, and its global route 2 for 719. Why the repair stopped
there was not traced; the ECO stage repairs hold on the routed database.

4. Entropy inputs across the unit's edge
========================================

The entropy inputs (``ent_idx_ready``, ``ent_sym_valid``,
``ent_sym_data``) run from the top's pins straight into the reconstruction
unit. Their port budgets count from the mean arrival at the top's
registers, about 650 ps at SS and 430 ps at FF, and a path from a port
gets no reconvergence credit, so 5% OCV applies to the whole latency of
the reference and of the capturing register. Inside the unit alone, the
same budgets count from the unit's own mean of 260 ps. The top therefore
adds about 49 ps of OCV on the setup side and 37 ps on the hold side to
what the unit saw at its own sign-off. The unit's east budget keeps 40 ps
beyond the top's 65%, for the top's wire and clock offset, and has no
hold allowance at all.

A path's window was taken as its setup slack at SS plus its hold slack at
FF scaled by the ratio of a clock stage's delay at the two corners (1.49),
so that the window does not change when the capturing clock moves. A
negative window cannot be closed by any clock offset, budget or buffer. The
windows of each class, read on R5's clock-stage database with estimated
wires and on the unit's own extracted database, are listed below (ps).

======================  ====================  ============  =====================  ============
Class                   Unit: setup, hold     Unit window   Top: setup, hold       Top window
======================  ====================  ============  =====================  ============
``ent_idx_ready``       +12.7, +15.3          +35.5         +32.6, -41.7           -29.4
``ent_sym_valid``       +52.4, +20.7          +83.2         +17.9, -13.7           -2.5
``ent_sym_data``        +40.4, +12.6          +74.5         +4.1, -19.4            -14.0
``ent_idx_valid``       +72.9, +65.2          +170          +20.5, +85.2           +148
``ent_idx_data``        +12.7, +55.4          +98           -11.3, +153.2          +224
``ent_sym_ready``       +139.3, +46.8         +209          +86.4, +83.7           +211
======================  ====================  ============  =====================  ============

The outputs have room, and the earlier clock of R6 serves them. The three
input classes do not, so their hold at FF cannot be met at the top by the
top alone. A budget change in the unit only moves buffers, which leaves
the window as it is. The path behind the pins must change: ``ent_sym_data``
and ``ent_sym_valid`` are registered at the pins already but carry up to
six hold buffers of the unit's own repair (174 ps at SS for 71 ps at FF on
bit 12), and ``ent_idx_ready`` passes an inverter, a hold buffer, an
``OAI21`` and an ``AND3x1`` (57 ps) before its flops. A fix is proposed in
section 6; it was not run.

5. Routed top
=============

R6 was taken to detailed routing, since its global route had no overflow
and setup within 10 ps. The router came down from 13,815 violations after
its first iteration to 1,742 after the second, but from the eleventh on it
stayed between 58 and 44, all of one kind on M4 to M6:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 48.
   Viol/Layer          M4     M5     M6
   Rect Only           18     27      3

M4 to M7 of the kit allow only rectangles, in the widths of each layer's
width table (0.024, 0.12, 0.216 um on M4 and M5; 0.032, 0.16 um on M6 and
M7). The trunk's rule ``clock_trunk`` had double width (0.048 and
0.064 um), which no table holds, so every joint between a trunk wire and a
narrow stub or via made a shape that is not a rectangle. At about four
minutes an iteration the router would have run for another three hours to
its limit of 64, so R6 was stopped after 20 iterations.

Run R7 reran the clock stage with the rule at the minimum width and double
spacing (commit of this record). Its figures are listed below.

==============================================  ================  ================
Figure                                          R6                R7
==============================================  ================  ================
Clock stage: setup, hold at FF                  -5.5, -36.4       -5.5, -26.0
Clock stage: top register mean (range)          692.6 (650.0 to   692.8 (650.0 to
                                                727.7)            724.7)
Clock stage, global route: hold buffers         388, 2            269, 169
Global route: setup, hold at FF                 -9.9, -18.9       -34.4, -5.9
Global route: top register mean                 646.4             745.1
==============================================  ================  ================

The clock stage matches the branches on estimated wires, which do not see
the rule's width, so its figures barely moved. On the global route's
parasitics, which do, the trunk's wires at half the width put the top's
registers 99 ps later, and each port path pays about a tenth of that in
OCV: ``hyp_valid`` into ``u_hyp_loader/hyp_ready`` reads -34.4 ps,
``ent_idx_ready`` into ``u_recon`` -33.8 ps and ``wgt_valid`` into the
dealer's input gate -21.4 ps. R7 went on to detailed routing although its
setup was beyond 20 ps, to find whether the rule alone caused R6's
violations. It did: R7's detailed route went from 11,810 violations after
its first iteration to 784 after the third and to 0, with no Rect Only
violation left.

6. Open items
=============

* The entropy inputs' hold at the top (section 4). The proposed fix is in
  the reconstruction unit: ``ent_idx_ready`` reaches a single sent flag
  through one gate, ``ent_idx_valid`` is the output register's valid less
  that flag, and one output register loaded from the FIFO after each
  transfer drives ``ent_idx_data``. The east input flops get a branch of
  their own, clocked early, with no hold buffers on those pins, and the
  east ``-min`` input delay of the unit's SDC allows for the top's hold OCV.
  Index beats could then go at most every second cycle, against one needed
  every 18 at ``LANE_CIN`` 6, and the symbol-to-write latency stays at 5
  cycles. This is an RTL change after freeze and needs the bench, mutants
  and the interface description again.
* The weight dealer's input clock gate takes ``wgt_valid`` into its enable
  (-5.5 ps at R6's clock stage). The hyperprior loader registers its beat
  first for this reason, and the dealer does not.
* The windows of section 4 were read on estimated wires at the clock stage
  and on the unit alone, not on the routed top.
* The trunk's resistance. A legal wide width (0.12 um on M4 and M5, 0.16 um
  on M6 and M7) with minimum-width joints at the buffers' pins, or the
  trunk on fewer and higher layers, would give back the 99 ps that R7 lost.
  Neither was run.
