.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

===================================
Galloon-LDEC integration notes
===================================

1. Instance and views
=====================

The SoC has one instance of ``ldec_top``. It is a hard macro of 736.1 x
294.4 um (design specification, section 8), routed on M1 to M7, with its
power mesh on M8 and M9. The hand-off views are the GDS, LEF, Liberty at the
slow, typical and fast corners, the netlist, SPEF and the SDC of each mode.
The partitions' views are written from their routed databases with
extracted parasitics, one corner a session (implementation description,
section 1). The top's own Liberty view is not written yet. Figures that rest
on the SRAMs' typical-only model are estimates.

2. Clocks and resets
====================

``clk`` runs at 1.08 GHz (A0) or 1.12 GHz (B0 speed bin) and ``cfg_clk`` at
200 MHz, asynchronous to each other. Both must run while either reset is
asserted. ``rst_n`` is the reset of the entropy decoder, the weight DMA, the
hyperprior source and the latents consumer as well, and must be held for at
least 40 ns; ``cfg_rst_n`` likewise (interface specification, section 4).

3. Port timing
==============

Port budgets are shares of the clock period, counted from the mean clock
arrival at the block's registers. The table below lists them.

==============================  ==============  ==========
Ports                           Budget          Edge
==============================  ==============  ==========
``ent_idx_*``, ``ent_sym_*``    65% in and out  east
``hyp_*``                       45%             north, M7
``wgt_*``                       40%             north, M7
``lat_*``                       50%             south
``reg_*``                       50% of cfg_clk  west
==============================  ==============  ==========

The entropy budgets leave about 296 ps between pin and flop at 1.08 GHz and
285 ps at 1.12 GHz, so the neighbour must launch and capture close to the
east edge. Inputs are modelled as driven by ``BUFx2_ASAP7_75t_R``, and
outputs drive 5 fF.

4. Test
=======

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and shifts seven
chains at 100 MHz (design specification, section 6). Chain lengths are given
below. Each chain inverts the data once per flop, because the kit's scan flop
has only an inverting output, so a chain of odd length returns the pattern
inverted.

=======  ====================  =========  ==========
Chain    Scan pins             Clock      Flops
=======  ====================  =========  ==========
0        ``[0]``               clk        5,724
1        ``[1]``               cfg_clk    88
2        ``[2]``               clk        5,101
3 to 6   ``[3]`` to ``[6]``    clk        6,871 each
=======  ====================  =========  ==========

Eleven flops are on no chain: the nine with an asynchronous clear (reset
synchronizers and edge reset registers) and the first stages of the two
bridge synchronizers.
