.. ===========================================================================
.. scan_enable_and_edge_reset.rst : top placement, scan enable and reset route
.. ===========================================================================

===========================================================
Run record: scan enable buffering and the top's reset route
===========================================================

1. Scan enable
==============

After the scan flops were swapped in, the functional SDC's case analysis
held ``scan_en`` and ``test_mode`` at 0, so repair treated their nets as
constants and left them unbuffered. The top's report showed the ``SE`` pins
of the scan flops far beyond the slew limit:

.. code-block:: text

   u_gather/g_kind[2].g_pair[3].value_q[25]$_DFF_P_/SE  320.00 1983414.88 -1983095.00 (VIOLATED)

Placement now frees both controls before repair; sign-off still holds them
in each mode. The lane's WNS went from -24.8 ps to -6.2 ps with its scan
enable buffered (runs P3 and P4).

2. Reset route into the reconstruction unit
===========================================

With the unit's reset pin moved beside its entropy outputs, the top still
missed by 173 ps: the placer left the reset register far from the pin. A
first fix moved the register's cells after global placement, but the
buffers that timing-driven placement had put on the old route stayed
behind, and the miss grew to 404 ps:

.. code-block:: text

        1   16.3   51.1   24.9   93.4 v u_recon_reset/_2_/Y (INVx3_ASAP7_75t_SL)
        1   22.6   22.3   79.9  173.2 v wire15399/Y (BUFx16f_ASAP7_75t_R)
        ...
        1   22.9   43.2   86.9  598.5 v place13743/Y (BUFx6f_ASAP7_75t_L)
                                -404.1   slack (VIOLATED)

The placement stage now moves the register's cells below the pin and takes
those route buffers out by name. ``remove_buffers`` given no instance takes
out every buffer, which one trial did (17,764 buffers), so the stage counts
the instances before and after and stops if more than the route's buffers
went.

3. Result
=========

The table below gives the top at placement (slow corner, ideal clocks).

=============================  ========  ==========  ========
Top placement                  WNS (ps)  TNS (ps)    Cells
=============================  ========  ==========  ========
reset register left by placer  -173.0    -431.5      28,541
moved, route buffers kept      -404.1    -4,765.0    28,588
moved, route buffers removed   -22.0     -80.2       28,582
=============================  ========  ==========  ========

The worst paths left start at ``hyp_valid`` (-22.0 ps), which enters the
hyperprior loader's logic before its first flop while the north pins sit
about 90 um above the band, across the lanes. They are within the 5%
allowed at placement and stay open; a register right after the pin is the
planned fix.
