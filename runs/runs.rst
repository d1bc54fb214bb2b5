.. ===========================================================================
.. runs.rst : table of runs
.. ===========================================================================

=================
Galloon-LDEC runs
=================

1. Placement and flow runs
==========================

Every flow run used 8 threads at the slow corner with ideal clocks, 5% OCV
and the SRAMs' 10% derate, at 0.926 ns. Hold, routing overflow and DRC need
a clock tree and routing, which no run has reached yet; the overflow column
gives the placer's final density overflow. Area is the core area.

The runs are listed below.

====  ========  ==========  ==========  ========  ========  ======  ========  =====  ==========  ========
Run   Commit    Level       Stage       WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)  Cells
====  ========  ==========  ==========  ========  ========  ======  ========  =====  ==========  ========
P1    f3298e1   lane        placement   +28.8     0         \-      0.10      \-     14,211      40,127
P1    f3298e1   recon       placement   -187.4    -4,568.0  \-      0.10      \-     8,869       33,778
P1    f3298e1   top         placement   -118.3    -318.2    \-      0.10      \-     \-          28,573
P2    f66b0af   recon       placement   -98.1     -183.1    \-      0.10      \-     8,869       33,888
P3    663617c   recon       placement   +17.6     0         \-      0.10      \-     8,869       33,846
P3    663617c   lane        placement   -24.8     -236.4    \-      0.10      \-     14,375      41,389
P4    \-        lane        placement   -6.2      -51.5     \-      0.10      \-     14,375      41,872
P4    \-        recon       placement   +23.3     0         \-      0.10      \-     8,869       34,214
P4    \-        top         placement   -22.0     -80.2     \-      0.10      \-     214,421     28,582
====  ========  ==========  ==========  ========  ========  ======  ========  =====  ==========  ========

The records ``first_placement.rst``, ``recon_reset_path.rst`` and
``scan_enable_and_edge_reset.rst`` give the causes and fixes behind these
figures. Run P4 is the flow of the commit that adds this table row, with
the RTL of commit 19dc3f1; every level is within 5% of the period (-46 ps).
Its SLVT shares are 11.9% (lane), 27.2% (recon) and 13.3% (top), and its
utilizations 53.4%, 59.0% and 42.3% (``make metrics``).

2. Function runs
================

The bench, model and reset runs are listed below.

====  ========  ===============================================  =================================================
Run   Commit    Command                                          Result
====  ========  ===============================================  =================================================
S1    f3298e1   flow and Yosys synthesis of the lane             40,850 cells at ``LANE_CIN`` 8 (``lane_cin.rst``)
B1    f3298e1   ``signoff run ... --only design,bench``          10 of 10 runs pass, tile_cycles 571,743
B2    ac0db83   ``signoff run ... --only design,bench``          10 of 10 runs pass, tile_cycles 571,750,
                                                                 symbol_write_latency 5, lane_macs 32
M1    ac0db83   ``signoff run ... --only mutants`` (top)         pass; survivors 26, 32 and 94 (section 3)
B3    19dc3f1   ``signoff run ... --only design,bench``          10 of 10 runs pass with the tighter reset check
M2    19dc3f1   ``signoff run ... --only mutants`` (top)         pass; survivors 32 and 94 (26 now caught)
C1    4edf8f3   ``.ci/run`` in a fresh clone, empty ``HOME``     17 passed, 0 failed in about 19 minutes; mutants
                                                                 29 of 30 and 19 of 20; the lane placed again at
                                                                 -6.2 ps and 11.9% SLVT, as in P4
X1    9e79709   ``scripts/reset_x_check.sh``                     PASS: no control output unknown after reset
====  ========  ===============================================  =================================================

3. Surviving mutants
====================

Run M1 caught enough mutants for both bars, and three survived. The bench
then gained a check of the reset release timing, and run M2 caught mutant
26. The other two stay listed until a better test catches them.

* 26 (caught in M2): the first stage of the core reset synchronizer loses
  its reset, so the core leaves reset one edge earlier. The bench checked
  only that the ports stayed low for two edges; it now checks three, as the
  interface specification states.
* 32: one carry term of one scale comparator (element 2, threshold 40) is
  stuck at 0. No case puts a scale against that threshold with the low-byte
  pattern that the term decides.
* 94: the high-half merge register of the symbol writer is clocked on every
  beat. The first beat of a channel-row then writes a different stale upper
  half, which the second beat overwrites before the latents are read back.
