.. ===========================================================================
.. second_pass.rst : second pass of every level (run R2)
.. ===========================================================================

=====================================
Second routed pass (run R2)
=====================================

Run R2 rebuilt every level from synthesis with the RTL of commit bfcea0b
and the flow of commit bf66d22, after the changes that run R1 called for.
The partitions ran side by side at 7 and 6 threads, the top at 10.

1. Changes from R1
==================

RTL (commit bfcea0b):

* Every module's assertions wait for a first reset, because gate-level
  simulation starts from random and all-ones states.
* The lane's weight and select registers have one copy per position, each
  an instance of ``ldec_lane_fanout_reg``. Synthesis had merged the four
  select copies that the RTL already held, since equal registers of one
  module are merged, and a weight bit drove the partial products of four
  multipliers from an x1 scan flop.
* ``hyp_data`` and the accepted beat are registered at the top's pins, and
  the hyperprior clock gate is enabled from that register.

Flow (commit bf66d22):

* ``buffer_ports`` after stitching, ahead of electrical repair.
* Each SRAM clock pin is driven by a buffer of its own, a copy of the
  nearest leaf buffer fed from the same net. In R1 two 25 fF SRAM pins sat
  on one lane leaf and slowed it to 162 ps at TT:

  .. code-block:: text

     Net clknet_leaf_6_clk_regs
      Pin capacitance: 59.880-62.735
      u_wbank0/u_ram/clk input (fakeram_256x64) 25.000 (80, 85)
      u_wbank1/u_ram/clk input (fakeram_256x64) 25.000 (92, 85)

* Leaf clusters of 16 sinks within 30 um, in place of 24 within 40.
* Every stage reads the SDC after its parasitics. ``at_mean_arrival`` fixes
  the port budgets when the SDC is read, and R1's global route and final
  report read them on a clock without wires.
* A last ``repair_design`` with 20% slew and capacitance margins before the
  second global route, and hold repair at the top's global route.
* At the top, a setup false path from the scan inputs in mode ``func``
  (``doc/constraints.rst``, section 6).
* The top delays each partition's clock pin that lands early by ``BUFx2``
  stages (``cts_partitions.tcl``). A first version stopped only within 8 ps
  and overshot by one 45 ps stage (reconstruction unit +36.2 ps, lane 1
  +22.5 ps); the top's global route was stopped after 45 seconds, and each
  stage is now kept only if it brings the offset closer to zero.

2. Partitions
=============

The lane met setup after the tree (+0.8 ps) and read -196.5 ps on the first
global route's parasitics, where the launching leaf of the weight copies
was 93 ps later than the capturing one. Repair brought it to -22.7 ps and
the extracted wires to -1.3 ps:

.. code-block:: text

   Startpoint: u_mac/operand_4[189]$_DFF_P_
   Endpoint: u_mac/g_tree[2].products[127]$_DFF_P_
   fail setup/func/SS: -0.001265 ns (at least 0) ... 1 of 14497 endpoints miss

The reconstruction unit met setup and hold on extracted wires (+5.3 ps,
+4.5 ps). Its port buffers, setup and clock-pin slew items of R1 passed in a
sign-off run of those checks.

The figures of both partitions are listed below. Setup and hold are the
flow's own, on the SPEF that OpenRCX extracts.

===================================  ==============  ==============
Figure                               Lane            Recon unit
===================================  ==============  ==============
Setup, slow, extracted (ps)          -1.3 (R1 -53.8) +5.3 (R1 +0.7)
Hold, fast, extracted (ps)           -4.7 (R1 -17.5) +4.5 (R1 +6.0)
Register clock-pin slew, slow (ps)   75.7 (R1 181.5) 41.4
Register latency spread, slow (ps)   93.1 (R1 101.4) 34.1 (R1 39)
Routed SLVT share                    16.1%           23.2%
Detailed route violations            0               0
Scan chain                           7,159 flops     5,101 flops
===================================  ==============  ==============

The lane holds 288 more flops than in R1, the weight and select copies.

3. Top
======

The top was built on the partitions' R2 views. Its placement missed by
112.8 ps, on the hyperprior inputs that now end at 256 pin registers, and
the clock stage left -81.7 ps. The partition pins were set against the
top's mean on the clock stage's estimated wires:

.. code-block:: text

   instance       pin_ps    view_ps registers_ps  before_ps  offset_ps  buffers
   u_lane2         556.1      244.1        800.2      -44.7       -5.3        1
   u_lane3         560.9      244.1        805.0      -41.2       -0.5        1
   u_recon         586.3      209.0        795.3      -10.3      -10.3        0
   top register mean latency 805.5 ps (slow corner)

These offsets did not hold after routing. The flat clock metrics of the
routed design (``runs/clock_metrics_flat.rpt``) put the top's registers at a
mean of 791.7 ps and the partitions' at 786.0, 748.6, 770.3 and 734.6 ps
(lanes 0 to 3) and 713.1 ps (reconstruction unit), 6 to 79 ps ahead. The
partition pins hang a few stages below the root on short branches, and the
routed wires delayed the long branches of the top's own registers more than
the clock stage's estimate did. On the global route's parasitics the
reference register of the port budgets sat at 903 ps and the
reconstruction unit's pin at 527 ps, so the budget of ``ent_idx_ready``,
which passes straight into the unit, lost the difference:

.. code-block:: text

   601.9 1505.1 v input external delay
    3.3 1508.4 v ent_idx_ready (in)
   18.6 1527.0 v input14193/Y (BUFx3_ASAP7_75t_SL)
    0.3 1527.4 v u_recon/ent_idx_ready (ldec_recon)
  -115.3   slack (VIOLATED)

The next paths are ``lat_ready`` into the latents-out clock-gate enable
(-99.8 ps), the same pattern as ``hyp_valid`` in R1, and the hyperprior
inputs, which carry chains of up to seven ``BUFx2`` from the clock stage's
hold repair (7,920 buffers, worst -146.5 ps on a scan input of the
hyperprior pin registers). The top's register tree spreads widely: its
gated branches are balanced coarsely against the free ones.

Hold repair on global-route parasitics, which R1 had skipped, ran 20
minutes, inserted 60 buffers and left -13.8 ps. Global and detailed routing
were clean, and detailed routing took 42 minutes.

===================================  ==============  ==============
Figure                               R1 top          R2 top
===================================  ==============  ==============
Setup, slow, extracted (ps)          -96.1           -107.7
Hold, fast, extracted (ps)           -97.4           -22.4
Hold, slow, extracted (ps)           -104.7          -7.8
Slew over 320 ps, slow (pins)        399             73
Detailed route violations            0               0
===================================  ==============  ==============

4. What remains
===============

* Set the partition pins on the first global route's parasitics, or give
  the clock stage a clock wire estimate that matches the routed top, so
  that the offsets hold after routing (routed: 6 to 79 ps early).
* Take ``lat_ready`` off the latents-out clock-gate enable in the RTL, as
  was done for ``hyp_valid``. RTL freeze is declared at commit bfcea0b, so
  this change cites this record as its reason.
* Balance the top's gated branches against the free tree, which sets its
  hold repair and the input hold chains.
* The lane's last picoseconds (setup -1.3 ps, hold -4.7 ps, 4 slew pins at
  325.9 ps, 11 clock pins at up to 66.8 ps) need an ECO on the routed
  database, which the project still lacks (``eco_trial.rst``).
