.. ===========================================================================
.. lane_cin.rst : first cell counts and the LANE_CIN setting
.. ===========================================================================

=====================================
Run record: first cell counts
=====================================

The plan sets ``LANE_CIN`` after the first synthesis, to bring the lane
nearest its planned 24,000 cells. The lane RTL of commit f3298e1 was
synthesized in two ways. The flow's own synthesis (``flow/ldec_lane``, ORFS
with ``SYNTH_ARGS = -noabc``, no adder map, LVT, RVT and SLVT, 8 threads)
gave the counts of the first row. A plain Yosys and ABC mapping onto the RVT
slow-corner library, with booth and Kogge-Stone adders, gave the other rows.

The counts are listed below.

==========  ==================  ========  ======  ============
LANE_CIN    Synthesis           Cells     Flops   Clock gates
==========  ==================  ========  ======  ============
8           flow (-noabc)       40,850    \-      31
8           Yosys and ABC       29,296    6,871   31
7           Yosys and ABC       27,233    6,510   31
6           Yosys and ABC       25,292    6,142   29
==========  ==================  ========  ======  ============

Three more flow syntheses at ``LANE_CIN = 8`` read as follows: ABC with the
stock adder map, 37,191 cells; ABC with ``-booth``, 38,951; ``-noabc
-booth``, 40,423. The multiplier mapping therefore moves the count by less
than 10%. About 3,850 flops hold the two activation windows and the hidden
store, which the plan's estimate left out, and the operand select (32
sources of 256 bits) adds about 6,000 cells.

Decision
========

By the rule of the plan, ``LANE_CIN = 6`` is nearest 24,000 cells at every
mapping, and the design is built at 6 from run R3 on. Runs R1 and R2 were
built at 8, where every input-channel group lies inside one buffer. At 6 the
groups straddle the hyperprior and slice buffers pair by pair, the blocks of
slices 0 and 3 carry the padding word of the design specification,
section 4.4, and a head quad takes 3 cycles. The design review already
carried both cases (DR-4 and SR-4).

The counts at 6 are listed below (run R3, flow synthesis as in the first
row above).

==========  ============================  ========
LANE_CIN    Stage                         Cells
==========  ============================  ========
8           placed, run R2                42,310
6           placed, run R3                37,100
==========  ============================  ========

The bench's workload tile takes 778,916 cycles at 24 MACs a lane, which is
584,187 scaled to 32 MACs, against the bound of 640,000.
