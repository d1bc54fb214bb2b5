.. ===========================================================================
.. first_route.rst : first pass through clock tree and routing (run R1)
.. ===========================================================================

=====================================
First routed pass (run R1)
=====================================

Run R1 took the stitched partitions from placement through clock tree,
global and detailed routing, fill, GDS and views, and then the top on the
routed views. Three faults of the flow showed on the way and were fixed
before the run that the table in ``runs.rst`` records.

1. Placement crash after stitching
==================================

The reconstruction unit's placement stopped in ``repair_design``:

.. code-block:: text

   Segmentation fault
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

The stitch script destroyed the tie cell and buffer behind ``scan_out`` after
timing-driven global placement had built the timing graph, which kept the
destroyed pins. The lane survived the same edit by chance. The scan outputs
now leave their tie cells before global placement, and the chains are
stitched after it.

2. Overflow at the lane's centre
================================

With a quarter of every layer above M2 held back, the lane's first global
route left four overflowing vertical edges in the middle of the MAC array,
where the weight words from the SRAMs cross the product columns:

.. code-block:: text

   M3              463364        225474           48.66%             0 /  1 /  1
   M5              341340         33221            9.73%             0 /  1 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

M5 was 10% used, so the lane now holds back 15% of M3 and M5 and keeps 25% of
M4. Both of its global routes were then clean. The first route also lets a
few overflowing edges through, since it only gives the repair its
parasitics; the route after repair must be clean.

3. Lane timing
==============

The lane met setup after the clock tree (+0.6 ps) and lost it at global
route (-57.3 ps after repair), and the extracted wires kept it there
(-53.8 ps). The worst paths start at the MAC array's operand registers:

.. code-block:: text

   355.5 ^ clkbuf_leaf_6_clk_regs/Y (BUFx8_ASAP7_75t_L)
   178.1  542.7 ^ u_mac/operand_4[181]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   149.2  691.9 v u_mac/_27195_/Y (NOR2x1_ASAP7_75t_R)

Each operand bit drives the partial products of every column that uses it,
spread across the array, and the x1 scan flop that holds it cannot drive the
routed load. The launching leaf is also 70 ps later than the capturing one.
The fix is in the RTL: one operand register for each column group, so that
each drives a short local net. It needs another pass of every stage.

Hold at the fast corner ended at -17.5 ps. Hold was repaired on the first
global route's parasitics, and the route after repair moved some nets.

4. Top
======

The top was built on the partitions' routed views. Its placement missed by
31.3 ps, and the clock tree made that -245.2 ps:

.. code-block:: text

   416.7 1318.6 v input external delay
  10.7 1329.3 v hyp_valid (in)
 209.9 1566.2 v u_hyp_loader/place15511/Y (BUFx12f_ASAP7_75t_SL)
  39.8 1689.6 v u_hyp_loader/_329_/Y (AND3x4_ASAP7_75t_SL)
  14.2 1703.8 v u_hyp_loader/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
       -245.2   slack (VIOLATED)

``hyp_valid`` enters the hyperprior loader's clock-gate enable through logic,
200 um from its pin. The gate's clock pin is 285 ps ahead of the registers it
feeds, and the tree builder delayed the whole register tree (819 ps mean
latency) to meet the partitions' view latency of 326 ps, so the gating check
leaves the input no time. The fix is in the RTL: ``hyp_valid`` and the data
are registered at the pin and the enable comes from that register.

The tree builder balanced each partition's pin against its view's
``max_clock_tree_path`` (326 ps for the lane, whose mean register latency is
240 ps), so the lanes' registers land 45 to 84 ps ahead of the top's mean and
the reconstruction unit's 1 ps ahead (``cts_partitions.txt``). Hold repair
after the tree inserted 6,356 buffers. On global-route parasitics it then
ran 15 minutes on 1,565 endpoints (-144 ps, the weight dealer's input
registers) without finishing an iteration, so the top now keeps the hold
repair of its clock tree stage only. Global routing was clean.

5. Results
==========

===================================  ==============  ==============  ==============
Figure                               Lane            Recon unit      Top
===================================  ==============  ==============  ==============
Setup, slow, extracted (ps)          -53.8           +0.7            -96.1
Hold, fast, extracted (ps)           -17.5           +6.0            -97.4
Detailed route violations            0               0               0
Detailed route time                  37 min (6)      48 min (6)      51 min (10)
Scan chains                          6,871 flops     5,101 flops     5,724 and 88
===================================  ==============  ==============  ==============

The thread count of each detailed route is in parentheses. Flat timing of
the routed design is run F1 in ``runs.rst``.

The sign-off runs of each level are in ``runs/signoff.csv`` and their open
items in ``signoff/pending``.
