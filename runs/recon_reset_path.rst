.. ===========================================================================
.. recon_reset_path.rst : reconstruction unit placement, reset and table paths
.. ===========================================================================

==============================================
Run record: reconstruction unit at placement
==============================================

1. First placement
==================

The first placement of ``ldec_recon`` (``make place-ldec_recon``, 8 threads,
RTL of commit f3298e1) missed 0.926 ns. The timer's own lines:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: ent_sym_ready (output port clocked by clk)
                               -187.4   slack (VIOLATED)
   Startpoint: tbl_addr[1] (input port clocked by clk)
   Endpoint: u_table/rdata[15]$_DFF_P_
                               -124.3   slack (VIOLATED)

Two causes were read from the paths. ``rst_n`` reached the 5,000 flops of
the unit through one buffer tree, and the AND gates in front of
``ent_idx_valid`` and ``ent_sym_ready`` sat at its leaves. ``tbl_addr`` went
from the pin into the 64-entry read multiplexer with a 65% input budget,
because the register block is at the far (west) side of the top.

Fixes: the unit's flops now take a registered copy of ``rst_n``, and only
the output gates see the pin; the table port is registered at the unit's
edge, and the core register block waits four cycles for a table read. The
top drives ``u_recon.rst_n`` from a reset register with asynchronous clear
(review finding IR-2).

2. Second placement
===================

With those changes the unit missed by 98.1 ps, now only on the gated
outputs:

.. code-block:: text

      2    5.0   34.0   16.8  202.0 v rst_n (in)
      2   16.7   22.5   36.8  238.8 v wire66/Y (BUFx12f_ASAP7_75t_R)
      2   17.0   24.7   67.0  305.7 v u_east/wire65/Y (BUFx12f_ASAP7_75t_R)
      2    7.5   36.8   66.2  371.9 v u_east/_907_/Y (AND2x2_ASAP7_75t_SL)
                                -98.1   slack (VIOLATED)

The pin was on the west edge, 68 um from the gates at the east edge, and
its 20% input budget left 91 ps between the pin and the 65% output budget.
The pin moved to the east end of the south edge, and its budget to 8% (a
clock-to-output and a short wire from the top's reset register beside the
unit). The derivation is in the constraints document, section 5.

3. Result
=========

The table below compares the three placements (slow corner, ideal clocks).

=========  ===========  =========  ========  ======  ===========
Placement  WNS (ps)     TNS (ps)   Cells     SLVT    Utilization
=========  ===========  =========  ========  ======  ===========
first      -187.4       -4,568.0   33,778    25.9%   57.6%
second     -98.1        -183.1     33,888    27.4%   57.8%
third      +17.6        0          33,846    27.4%   57.8%
=========  ===========  =========  ========  ======  ===========

The SLVT share of 27.4% is under the specification's 28% but above the
plan's 24%, which leaves the 1.12 GHz ECO little room in this unit. Not
run: clock tree, routing and any hold analysis.
