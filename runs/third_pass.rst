.. ===========================================================================
.. third_pass.rst : third pass at LANE_CIN 6 (run R3)
.. ===========================================================================

=====================================
Third routed pass (run R3)
=====================================

Run R3 rebuilt the partitions from synthesis with the RTL of commit fbed0fe
(``LANE_CIN = 6``) and the flow of commits 2a10ff6 and 811e126, and took the
top through placement and the clock tree. The lane ran at 6 threads (its
ECO stage at 12), the reconstruction unit at 4 and the top at 12.

1. Changes from R2
==================

RTL and bench (commits fbed0fe and d39ade8):

* ``LANE_CIN`` is 6, the value that the plan's rule gives (``lane_cin.rst``).
  A lane has 24 multipliers, groups take channel pairs from two buffers
  where they straddle one, the blocks of slices 0 and 3 carry a padding
  word, and a head quad takes 3 steps.
* ``ent_idx_valid`` and ``ent_sym_ready`` are gated at the top's east pins
  by a reset register of their own (``u_east_reset``), placed 3 um from
  the pins. In R2 the gate inside the reconstruction unit missed the output
  budget by 38.6 ps.
* The latents-out clock gate is enabled from registers only. ``lat_ready``
  had reached its enable and missed setup by about 100 ps at global route.
* The bench's guard that keeps reset edges off clock edges read
  ``$realtime`` in an expression, which Verilator 5 truncates to whole
  nanoseconds. A core reset then landed exactly on a ``clk`` edge in the one
  failing gate-level run of S2, where the monitor sampled ``hyp_ready``
  before the asynchronous clear had acted in the same time step. The trace
  through the final netlist showed the reset path intact.

Flow:

* The top reports its partition clock offsets again at global route, on
  routed clock wires (``cts_partitions.tcl``). Balancing there was tried
  and dropped (section 4).
* An ECO stage between detailed route and finish (``eco.tcl``).
* The top's M8 and M9 straps are 1.8 um wide every 7.2 um, and each bump is
  centred on a crossing of its rail's straps, every crossing under the pad
  being a source. On R2's top with 2.0 um straps the static drop fell from
  2.17% (VDD) and 2.36% (VSS) to 1.38% and 1.13% (``signoff --only ir``);
  the 1.8 um straps of R3 have not yet been through that check.

2. Partitions
=============

The figures below are the flow's (slow corner setup, fast corner hold).

=============  ===========  ===========  ===========  ===========
Level, stage   Setup (ps)   Hold (ps)    Cells        Note
=============  ===========  ===========  ===========  ===========
lane, place    +39.4        \-           37,100       53.4% util.
lane, CTS      +26.0        +10.0        45,535
lane, global   -7.7         +2.1         46,178
lane, final    +13.5        0.0          46,178       ECO kept out
recon, place   -1.4         \-           34,826       59.5% util.
recon, CTS     +2.8         +9.8         41,660
recon, global  +2.8         +9.0         41,735
recon, final   +10.1        +7.0         41,735       ECO: nothing
=============  ===========  ===========  ===========  ===========

The lane's ECO round cleared the 12 slew misses, split 7 clock leaves and
added 113 cells in all (0.25% of the instances), but incremental routing ended
with 179 violations that 64 iterations did not clear: metal spacing and
shorts between the power rails and gated-clock nets that carry the tree's
non-default rule (``clknet_0_u_hidden/g_channel[7].channel_clk`` and
others), mostly on nets that the round had not changed. The stage wrote
``route.odb`` through unchanged, as it must. The cause was not found. The
same stage on R2's lane had routed clean. Its first attempt on R3 also
stopped at the end, because ``eco.tcl`` was edited while it ran; OpenROAD
reads its script as it goes.

3. Sign-off S3
==============

=====  ===========  =======  ===========================================================
Run    Level        Verdict  Result
=====  ===========  =======  ===========================================================
S3     recon        PASS     26 checks pass; setup +9.6 ps, hold +7.1 ps
S3     lane         FAIL     ir: drop 1.69% on VSS against the lane's 1% share, at a
                             clock-tree buffer, not listed at run time; open: clocks
                             (120.6 ps at TT on 47 of 6,411 pins), electrical (12 pins
                             at up to 398.7 ps); setup +13.5 ps and hold +0.035 ps pass
=====  ===========  =======  ===========================================================

A run of the timing checks alone before S3 showed the R2 slack rows of the
lane to be stale, and they were removed. The project's own checks on the
routed partitions: every chain shifts (lane 6,411 flops, reconstruction
unit 5,101), and the SLVT shares are 12.7% and 23.2%
(``make metrics-final``).

4. Top
======

The top's outline follows the narrower lanes: 705.0 x 282.1 um. Placement
gave 29,835 cells and -10.7 ps of setup, within 5% of the period. The clock
stage read -70.7 ps of setup and -18.4 ps of hold at the fast corner, and
set every partition within 10.9 ps of the top's mean on estimated wires:

.. code-block:: text

   instance       pin_ps    view_ps registers_ps  before_ps  offset_ps  buffers
   u_lane0         543.0      246.2        789.2      -21.4        9.0        1
   u_lane3         538.7      246.2        784.9      -73.0        4.6        3
   u_recon         564.3      205.0        769.3      -10.9      -10.9        0

In the first global-route run the partitions moved again by up to 28 ps on
routed wires, and the new step brought them back within 9.6 ps. That run
stopped because the step lacked the ``block`` variable at that stage. The
next two stopped in ``repair_design`` with EST-0104 (inconsistent
parasitics state), once straight after the step's incrementally routed
changes and once after the design had been routed again in full. The step
therefore only reports the offsets at global route now, and the top's
global route was started again from the clock stage.

The restarted global route (measure only) found the partitions 9.6 ps late
to 38.9 ps early against the top's mean (reconstruction unit -38.9 ps,
lanes -15.7 to +9.6 ps). Its repair took setup from -235.7 to -104.6 ps at
the slow corner and hold at the fast corner from -38.0 to -17.1 ps. The
worst paths are the same as in R2:

.. code-block:: text

   ent_idx_ready (input port)         -> u_recon (east register)                 -104.6
   u_recon_reset/edge_rst_n           -> u_symbol_writer/u_merge_high_gate/u_icg  -103.5
   u_recon_reset/edge_rst_n           -> u_symbol_writer/u_merge_low_gate/u_icg    -97.5

The first is the early reconstruction unit against a 65% input budget. The
second and third run from the reset register beside the unit's ``rst_n``
pin to the symbol writer's clock-gate enables in the top.

Not run in R3: the top's detailed routing (started at the end of the
session), ECO and finish, the top's sign-off, flat
timing and the top's scan shift. Static IR drop at the top, with the R3 grid
and sources, is therefore unmeasured.
