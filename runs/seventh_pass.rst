.. ===========================================================================
.. seventh_pass.rst : entropy window, ECO routing and run R9
.. ===========================================================================

==========================================
Entropy window, ECO routing and run R9
==========================================

This record covers the cause of the dropped ECO round of run R8, the rule
that replaced it, the entropy symbol inputs whose setup-plus-hold window at
the top was negative, the three attempts on that window, and run R9, which
moves the top's ``clk`` pin to the north edge. Figures are the flow's own
unless sign-off is named. The top used 8 threads, the partitions 6.

1. Routing of a large ECO round
===============================

R8's first ECO round added 730 buffers and resized 32 cells, then routed the
1,514 changed nets incrementally over the routed top. The second round,
which started from the same database and repeated the first, showed the
router's course before it was stopped:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 112 violations.
       elapsed time = 00:02:13, memory = 21182.70 (MB).
       Completing 100% with 1615 violations.
   [INFO DRT-0199]   Number of violations = 1679.
   [INFO DRT-0267] cpu time = 02:38:55, elapsed time = 00:21:15, memory = 25034.54 (MB), peak = 26820.25 (MB)

Every incremental iteration covers the whole die, 21 minutes for the first
against 31 for the first iteration of the full detailed route of the same
top, which had ended clean in 88 minutes. The 47 faults that stayed in the
first round were M2 shorts, cut-spacing and end-of-line faults between the
new buffer nets and nets already routed there, most of them beside the
hyperprior loader and the SRAM write-data pins, where the hold buffers
had been legalized into single free sites between locked cells.

The ECO stage now decides the routing by the size of the round. A round that
adds or resizes more than 150 cells gives each new cell a free site on both
sides before legalization, destroys the wires of every signal net and routes
them again from the guides, the trunk under its non-default rule. A smaller
round routes only its changed nets, as before, and routes every net again if
that leaves violations. The lane's round (145 buffers, 3 resized cells)
stays incremental, and its ECO stage wrote the same database again, so the
lane's finish, GDS and views did not change.

The stage was run on scratch copies of the reconstruction unit's route at
tighter periods:

=============================  ==================================  ================================
Scratch run                    Round                               Result
=============================  ==================================  ================================
unit at 850 ps                 27 resized, 11 buffers, 1 leaf      incremental, 29 violations after
                               split                               the first iteration, 0 after the
                                                                   fourth; kept
unit at 850 ps, threshold 10   27 resized, 12 buffers, routed in   0 violations after the fifth
                               full                                iteration (83 minutes at 3
                                                                   threads); setup -4.6 to +8.0 ps;
                                                                   kept
unit at 780 ps                 \-                                  stopped in ``repair_timing`` with
                                                                   RSZ-0074 (no tree from the
                                                                   global routes of one net)
=============================  ==================================  ================================

The last row is a weakness of the stage: under deep setup repair the resizer
can stop on a net whose global route does not reach all its pins. It has
not occurred on any level at its own period, and it is not handled.

2. Entropy symbol window at the top
===================================

The symbol inputs ``ent_sym_data`` go from the east pins through an input
buffer into the reconstruction unit, whose timing view carries their setup
and hold at its pin. Their budget counts from the register nearest the top's
mean clock arrival, and OpenSTA gives an input's reference path no
reconvergence credit against the capture clock. The 5% OCV therefore falls
on the whole clock latency of both sides, about 700 ps at SS on R8, and the
setup and hold slacks of these inputs sum to less than the spare third of
the period. After R8's first ECO round the worst symbol input read +4.2 ps
of setup and -10.2 ps of hold at FF, so no buffer could mend the hold
without breaking the setup. Only a lower clock latency at the top opens the
window. Three ways to lower it were tried.

2.1 Wide trunk rule
-------------------

M4 to M7 accept only the widths of their width tables, and every shape must
be a rectangle. A rule at the tables' second widths (0.12 um on M4 and M5,
0.16 um on M6 and M7, 0.072 um spacing) was put on the 174 nets that carry
the trunk rule on R8's global route, with every other signal net removed,
and routed in detail:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1131.
   Viol/Layer          M2     M3     V3     M4     V4     M5     M6
   Metal Spacing        0      2      0    417      0     25      3
   Rect Only            0      0      0    316      0    139     14
   Short               47      0      0     44      0     18      0

The router joins wide wires in shapes that are not rectangles, so the rule
was dropped after the second iteration.

2.2 Trunk on M6 and M7
----------------------

On R8's global route the trunk lay on M4 (3,551 um) and M5 (2,518 um), at
20.3 and 19.3 ohm/um, against 11.9 and 12.5 on M6 and M7. The same 174 nets
were confined to M6 and M7 on R8's clock-stage database, with the 979 other
clock nets routed as signals. The global route had not ended after 50
minutes (4 with the flow's layers) and had dropped the rule on
``clknet_trunk_2``, ``clknet_trunk_3`` and two other nets for congestion
(GRT-0273). It was stopped.

2.3 ``clk`` over the tree's centre (run R9)
-------------------------------------------

The plan put ``clk`` on the west edge, from where the trunk ran 350 um east
to the H-tree's centre: on run K3's estimated wires the four trunk stages
took the root's output from 39.7 to 294.7 ps at SS. Run R9 puts the pin on
the north edge on M7, over the channel between lanes 1 and 2, and the root
at the H-tree's centre in the band; the port's wire runs down the channel.
The level of the tree is now set by the top's own register branches
(cluster head, clock gate and the stock tree below it), and the lanes' pins
get three or four delay stages to meet it.

==================================  ===============  ===============
Figure (flow)                       R8               R9
==================================  ===============  ===============
Top register mean, SS, global       750.0 ps         636.0 ps
Top register mean, FF, global       \-               394.9 ps
Placement setup                     -2.0 ps          +13.0 ps
Clock stage setup, hold FF          -7.8, -24.3 ps   +1.0, +1.0 ps
Global route setup, hold FF         -49.4, -28.4 ps  -42.9, -29.3 ps
Global route overflow               0                0
``ent_sym_data`` setup, SS, global  \-               +7.5 ps
``ent_sym_data`` hold, FF, global   \-               +2.3 ps
==================================  ===============  ===============

The R8 mean is a global route of R8's clock-stage database with the flow's
layers, made for section 2.2. The symbol inputs have a window at R9's
global route before any ECO round. The port's own wire now carries 80 to
92 ps at SS, driven by the ``BUFx2`` of the SDC's driving cell; a root at
the north end of the channel would take most of that, and was not tried.

The global route's worst setup path (-42.9 ps) runs from
``u_gather/product_shift_q[2]`` through a cloned ``BUFx4`` of 216.3 ps on an
estimated wire. R8's worst global-route path was of the same kind and
routed at -2.3 ps, so the detailed route was started. It ended with 0
violations after 88 minutes, as R8's did.

R9's route.odb was then timed one corner at a time, as sign-off reads it,
on the parasitics that the ECO stage extracted before its first round:

==================================  ===============  ===============
Figure (route.odb, one corner)      SS               FF
==================================  ===============  ===============
Top register mean                   541.5 ps         338.0 ps
Worst setup                         -15.5 ps         +151.2 ps
Worst hold                          -3.7 ps          -29.1 ps
``ent_sym_data`` setup              +12.4 ps         +163.7 ps
``ent_sym_data`` hold               +87.6 ps         +11.5 ps
Slew misses                         111              17
==================================  ===============  ===============

R7e's routed register mean was 694.4 ps at SS (S6a), so the pin move took
about 150 ps off the top's latency, and the symbol inputs now meet both
setup and hold before any repair. The worst setup path is ``wgt_valid``
into the enable of the weight dealer's input clock gate
(``u_weight_dealer/u_in_gate/u_icg/ENA``): the gate is clocked ahead of
the registers that it feeds, by the depth of its own tree, while the
port's 40% budget counts from their mean. The worst hold paths run from
``u_broadcast/read_zero_q`` into scan inputs of ``select_data_q``.

2.4 R9's first ECO round
------------------------

The first round of R9's ECO stage added 375 cells and resized 27, so it
padded the new cells and routed all 40,426 signal nets again from the
guides. The route was clean, and the round was kept (79 minutes in all):

==============================  ===========  ===========
Figure (flow, both corners)     route.odb    after round 1
==============================  ===========  ===========
Setup at SS (ps)                -13.4        -8.3
Hold at SS (ps)                 -3.7         +5.4
Hold at FF (ps)                 -29.1        -4.8
Slew misses                     111          64
Clock-pin slew at SS (ps)       112.5        64.3
Cells added, resized            \-           375, 27 (0.69% of 58,363)
Router violations               0            0
==============================  ===========  ===========

The setup miss left is the clock-gate enable of section 2.3. The hold miss
is ``u_hbuf0/u_ram/wd_in[30]``, the SRAM write data with its 50 ps hold
time. The slew misses are on the broadcast's select tree
(``u_broadcast/_6177_/B`` at 387.2 ps, limit 320 ps). The second round
started from this database; on its own estimate, pin swaps took the enable
to +7.7 ps and 15 hold buffers took hold to +8.0 ps. With 31 changed cells
it routed the 64 changed nets incrementally, clean after four iterations,
and read hold at FF +5.7 ps, but setup -11.1 ps: the enable path grew by
2.8 ps, more than the 2 ps that the keep rule allows, so the round was
dropped and the first round's database went on to finish and GDS. R9's
final database therefore carries -8.3 ps of setup, -4.8 ps of hold at FF
and 64 slew misses (flow figures). The picture ``runs/ldec_top_route.png``
is R9's final database, drawn by the finish stage and reduced with
``convert PICTURE -resize 800x -colors 32``.

2.5 Sign-off S8 of R9 (timing only)
-----------------------------------

``signoff run signoff/ldec_top.toml --only timing`` on R9's final database
(31 minutes at ``-j 8``). DRC, LVS, routing, drop, power, gate-level runs
and the function checks were not run on R9.

=================================  ==========================================
Figure                             S8 (R9)
=================================  ==========================================
Setup, func, SS                    -8.3 ps, ``wgt_valid`` into
                                   ``u_weight_dealer/u_in_gate/u_icg/ENA``;
                                   1 endpoint misses
Hold, func and shift, FF           -4.75 ps, ``u_hyp_loader/wr_data[30]``
                                   into ``u_hbuf0/u_ram/wd_in[30]``;
                                   3 endpoints miss
Slew                               64 pins over 320 ps at SS, 14 at TT, 13
                                   at FF; worst 387.2 ps at
                                   ``u_broadcast/_6177_/B``
Clocks                             passes: register clock-pin slew 43.8 ps
                                   at TT, port skew 29.5 ps at SS against a
                                   mean of 541.1 ps; its pending row was
                                   removed
=================================  ==========================================

The entropy symbol inputs are not among the misses. Against S6b (R8 before
its ECO stage: hold -26.3 ps on 319 endpoints, 116 slew pins, clock-pin
slew 112.4 ps) the hold and clock misses are mostly gone, while setup moved
from +4.4 ps to -8.3 ps on the one clock-gate enable.

A second run on the same database (S8b, ``--only
placement,macros,grid,routing,antenna,power,ir,lvs``, ``-j 12``) passed
placement, power, LVS (traced to the cells' and partitions' pins, as the
kit has no LVS deck), grid, static drop (0.76% on VDD, 0.78% on VSS,
limit 2%) and macros after 59 minutes; antenna is not applicable. Its
routing check had not ended when this record was written, and DRC was not
run.

3. Reconstruction unit at 0.893 ns (S7)
=======================================

``make signoff-b0-ldec_recon`` was run again with signoff 1.6d. It stops the
``frozen`` check as before (``frozen.start is the final layout itself``),
since both rounds find every slack above its margin and write the A0
database through; the verdict is SIGNOFF OPEN on the pending ``tool:`` row,
with 27 checks passed. ``scripts/frozen_check.tcl`` passes again.
