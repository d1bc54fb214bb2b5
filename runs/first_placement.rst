.. ===========================================================================
.. first_placement.rst : first placement of every level
.. ===========================================================================

===================================
Run record: first placement
===================================

1. Runs
=======

Every level was taken through ORFS synthesis and the project's floorplan,
power-grid, scan-swap and placement stages at 0.926 ns, with 8 threads, on
the RTL of commit f3298e1 and the flow of commit 52ccf4b. Outlines were
reset from the synthesized area, so the lane is 172.8 x 86.4 um (plan 144 x
72) and the top 732.7 x 293.1 um (plan 620 x 248).

2. Findings
===========

Two SRAMs missing. The top's netlist held 10 of its 12 buffer SRAMs.
Slice 3's latents were written into ``S6`` and ``S7`` but never read, so
synthesis removed both, and the mutant reading of the RTL did the same. The
latents now leave from the slice buffer (review finding IR-1, design
specification section 3.6), and the next synthesis kept all 12.

Reset into the east outputs. The top missed by 157 ps, then 118 ps, on the
path from the reset register through ``u_recon`` to ``ent_idx_valid`` and
``ent_sym_ready``:

.. code-block:: text

   Startpoint: u_recon_reset/edge_rst_n$_DFF_PN0_
   Endpoint: ent_idx_valid (output port clocked by clk)
        1    6.6   39.4  212.0  452.3 ^ u_recon/ent_idx_valid (ldec_recon)
                               -157.3   slack (VIOLATED)

The 212 ps arc came from the unit's own reset tree; the record of the
reconstruction unit's placement gives the fix.

North ports. ``hyp_valid`` entered logic before any flop and ``hyp_ready``
came from a reset register in the band below the lanes; both missed by
about 20 ps, since the north pins sit 90 um above the band, across the
lanes. This is inside the 5% allowed at placement and stays open.

Scan enable. The scan enable reached every scan flop unbuffered in the
first top placement and broke the slew limit by orders of magnitude on the
``SE`` pins. It is to be buffered once the chains are stitched.

3. Figures
==========

The table below gives the first placement of each level (slow corner, ideal
clocks).

=========  ========  ==========  ========  ========  ======  ===========
Level      WNS (ps)  TNS (ps)    Cells     Taps      SLVT    Utilization
=========  ========  ==========  ========  ========  ======  ===========
lane       +28.8     0           40,127    2,050     15.0%   52.1%
recon      -98.1     -183.1      33,888    1,493     27.4%   57.8%
top        -118.3    -318.2      28,573    21,369    13.3%   42.4%
=========  ========  ==========  ========  ========  ======  ===========

The placer stopped at a density overflow of 0.10 at each level. No global
route was run, so routing overflow is not known yet.
