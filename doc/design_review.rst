.. =============================================================================
.. design_review.rst : plan review findings and their cover
.. =============================================================================

============================
Galloon-LDEC design review
============================

1. Scope
========

The architecture plan was reviewed before design work, from the
requirements and the plan alone, by working concrete cases through it. A
second review of the plan followed with five more cases. Every finding below
held for the plan, and the plan or the specification was changed as the
table says. The last column gives the result of the covering test or run on
the design as it stands, and names the run from the run table in
``runs/runs.rst``.

2. First review
=================

The findings of the first review are listed below.

=====  ========  ===============================================  ===============================================  ===============================================  ================
ID     Severity  Failing case                                     Fix                                              Test or run                                      Result
=====  ========  ===============================================  ===============================================  ===============================================  ================
DR-1   serious   Identical lanes in lockstep cannot tell which    ``head_bias_en`` input per lane, raised for      Bench: every mean, scale and lrp checked         pass (B2)
                 of them owns head output ``o``'s bias; either    lane ``o mod 4``. A lane reads an output's two   through the index and latents beats, with
                 all add it or none. The bias read also           words once and holds them for its four quads,    non-zero biases on all 96 outputs (cases
                 collides with head weight reads.                 which frees the bank for the bias read.          ``base`` and ``table``).
DR-2   serious   A convolution block of ``9*Cin/8 + 1`` words is  Bias and requantization take two words, so       Bench: the weight stream built from the          pass (B2)
                 odd; dealt two words a beat, later blocks land   every block is even (102 to 246 words with       specification's order for all four slices;
                 in the wrong lane.                               the padding word at ``LANE_CIN`` 6).             a lane swap changes every output.
DR-3   serious   ``lat_ready`` low during a 16-beat symbol burst  Latents-out FIFO of 4 beats; ``ent_sym_ready``   Bench: ``lat_ready`` low for 1,000 cycles        pass (B2)
                 loses the symbols still in flight.               high only with 2 beats free; the symbol          during a burst; latency at most 9 and every
                                                                  pipeline never stalls.                           latent out exactly once.
DR-4   serious   At ``LANE_CIN`` 6 or 7 a head output needs 3     Head weights packed 8 to a word at every size;   Synthesis of the lane at ``LANE_CIN`` 6; every   pass (B6)
                 words and the head block overflows the bank.     a quad takes 3 steps at ``LANE_CIN`` 6.          bench run, with every head output of all four
                                                                                                                   slices in the workload tile; the model's cycle
                                                                                                                   count at 6.
DR-5   serious   A core reset alone with index beats              ``rst_n`` also resets the entropy decoder;       Bench: core reset with 1, 10 and 16 index        pass (B2)
                 outstanding pairs every later symbol with the    ``ent_sym_ready`` also needs an outstanding      beats outstanding, then a full tile; a stray
                 wrong index.                                     index.                                           symbol after reset is refused.
DR-6   serious   Synchronous-reset ``ready`` flops stay high      Every ``valid`` and ``ready`` output is gated    Bench assertion on every port; four-state        pass (B3, X1)
                 until the reset edge, so a beat is handed over   by its domain's synchronized reset.              reset simulation.
                 and dropped.
DR-7   serious   The slice-0 worst case (576 x 16,384) exceeds    Accumulators wrap modulo 2^24, in the            Bench case ``overflow`` (all weights and         pass (B2) [1]
                 2^23; undefined overflow makes the scales        specification and the model.                     activations -128), against the model.
                 disagree with the encoder.
DR-8   serious   A 16-beat symbol burst at a slice start blocks   A losing read is held until it wins, and the     Bench: the last 16 symbol beats of a slice       pass (B2)
                 a broadcast read for 16 cycles; the lanes use    lanes stall until the window is complete.        held and released back to back at the next
                 a half-filled window.                                                                             slice's first reads.
DR-9   serious   A register write during a core reset either      The bridge withholds a core acknowledge at       Bench: access during each reset, in the first    pass (B16)
                 acknowledges an access that never happens or     every ``cfg_clk`` edge at which the core is in   cycle after each reset, and resets at minimum
                 leaves the master waiting.                       reset and sends the access again after the       length in each cycle of a transfer; test
                                                                  reset; holding registers not reset.              ``bridge_reset``: a ``CONTROL`` write and read
                                                                                                                   with ``rst_n`` asserted at each 0.5 ns step
                                                                                                                   over the two cycles before the acknowledge, and
                                                                                                                   no ``reg_ack`` rise at an edge with ``rst_n``
                                                                                                                   low in any test.
DR-10  serious   SRAM output into the multipliers in one stage    The weight word is registered after the SRAM.    Placed timing of the lane at the slow corner.    pass (P4)
                 leaves about 560 ps for fan-out and an 8x8
                 multiply.
DR-11  minor     The hyperprior buffer holds one tile; an early   ``hyp_ready`` rises only after the tile's last   Bench: two tiles back to back with a prompt      pass (B2) [2]
                 next-tile beat overwrites rows still read.       convolution block has read the hyperprior.       hyperprior source.
DR-12  minor     A decoder that needs 15 indices of lookahead     Symbol ``k`` may come any time after index       Bench: slowest and fastest entropy returns.      pass (B2)
                 never finishes the last tile.                    ``k``; the decoder never waits for ``k+1``.
DR-13  minor     The entropy pin-to-flop time is 296 ps at 1.08   Figures restated; partition clock pins           Flat timing over the routed levels at both       pass at 0.926
                 GHz and 285 ps at 1.12 GHz, before the           advanced by their views' insertion delay.        clock rates.                                     ns (F7); 0.893
                 partition's own clock latency.                                                                                                                     ns open [3]
DR-14  minor     North ports cannot cross the lanes on M6,        North pins on M7.                                Floorplan check in CI (pin sides and layers).    pass (P4)
                 which carries the supply straps.
DR-15  minor     SRAM hold buffers and scan-shift hold add        SRAM pin channels and block sizes reset from     Cell count and utilization after the first       recorded (P1)
                 cells that the estimates leave out.              the first placement.                             placement, recorded in the run records.
=====  ========  ===============================================  ===============================================  ===============================================  ================

Notes on the results:

[1] The ``overflow`` run checks slices 0 and 1 in full and slice 2 rows 0
and 1; slice 3 of that case is not run, to keep the bench within its time.

[2] The second of the two back-to-back tiles is checked for slice 0 rows 0
to 2 only.

[3] Flat timing of run R11's top with R4's lane and R8's unit (F5) meets
every partition edge at 0.926 ns but one: the entropy symbol inputs into
the unit miss setup by 8.7 ps, with 4.8 ps of hold left at the fast
corner. Run R10 (F4) had missed by 23.3 ps while the lanes' registers sat
19 to 37 ps after the top's mean. R11's ECO stage brought them within
5 ps, which moved the flat port reference 14 ps earlier. What remains is
the input's window: the budget lets the input change from 0 to 65% of the
period after a reference register whose clock path splits from the unit's
at the root of the tree, so hold at FF needs the top's port hold buffer and
the unit's own hold buffers (about 175 ps at SS), which then break setup
at SS. No clock offset meets both. At 0.893 ns (F5b) the flat setup is
-30.9 ps (``runs/ninth_pass.rst``). Commit e7562b0 moved the symbol input
register to the top, beside the east pins, so that the inputs end on a
flop there and the path into the unit has a whole cycle. Flat timing of
the rebuilt hierarchy (F6, run R12) meets the symbol inputs and misses the
other entropy input, ``ent_idx_ready`` into the unit's index sent flag, by
4.8 ps at 0.926 ns (-31.2 ps of setup at 0.893 ns, F6b)
(``runs/tenth_pass.rst``). Commit 4d1d51c moved the index sent flag to the
top beside the east pins. Flat timing of run R14's hierarchy on that RTL
(F7) meets every path across a partition edge at 0.926 ns (setup +7.6 ps
and hold +2.5 ps over the whole design, the worst edge path into the unit
+168.6 ps of setup; ``runs/twelfth_pass.rst``), so the row passes at
1.08 GHz. At 1.12 GHz it stays open until flat timing of the B0
hierarchy is run; the top has no B0 database yet.

3. Second review
==================

The cases of the second review are listed below.

=====  ========  ===============================================  ===============================================  ===============================================  ================
ID     Severity  Failing case                                     Fix                                              Test or run                                      Result
=====  ========  ===============================================  ===============================================  ===============================================  ================
SR-1   serious   The bridge's ``cfg_clk`` view of ``rst_n`` is    The view passes two more ordinary ``cfg_clk``    Bench: resets at minimum length in each cycle    pass (B16) [4]
                 asserted asynchronously; the acknowledge and     flops before the state and request flops use     of a transfer between clocks; test
                 request flops can disagree, so the request is    it, and ``rst_n``'s minimum length allows for    ``bridge_reset`` (DR-9).
                 dropped with no acknowledge.                     them. Only the acknowledge flop also takes the
                                                                  synchronizer output.
SR-2   serious   A slow entropy decoder fills the pending FIFO    Credits: the sequencer starts a channel's head   Bench: ``ent_idx_ready`` low for 300 cycles      pass (B2)
                 while the head phase keeps producing beats;      outputs only with 2 pending entries reserved,    at the start of a head phase; no element lost.
                 elements are lost.                               otherwise all lanes wait.
SR-3   serious   A core reset leaves the latents consumer in      ``rst_n`` is also the latents consumer's         Bench: core reset mid-tile, then a full tile     pass (B2)
                 mid-tile; every later tile is misaligned.        reset, stated in the interface specification.    checked from its first latents beat.
SR-4   minor     At ``LANE_CIN`` 6 or 7 blocks have odd word      Each odd block is padded with a zero word; a     Bench: every run sends the weight stream in the  pass (B6)
                 counts and a beat can span two blocks.           beat never spans two blocks (specification,      specification's order, with padding channels
                                                                  section 4.4).                                    and the padding words of slices 0 and 3; the
                                                                                                                   model's self-test checks the block sizes.
SR-5   serious   The order of hyperprior beats and the half       Beat ``16p + r`` carries channels ``2p`` (bits   Bench: the hyperprior stream built from the      pass (B2)
                 that holds the lower channel were open.          127:0) and ``2p+1`` of row ``r`` (design         specification's order, against the model.
                                                                  specification, section 4.2).
=====  ========  ===============================================  ===============================================  ===============================================  ================

[4] Two bridge faults, dropping the wait for the core's acknowledge after a
configuration reset and dropping the request withdrawal when the core reset
is seen, were planted in a unit test and not caught. Both matter only for
resets shorter than the 40 ns minimum, which no legal test applies.

4. Findings during implementation
===================================

The findings below came from building the design and changed the plan.

=====  ========  ===============================================  ===============================================  ===============================================  ================
ID     Severity  Failing case                                     Fix                                              Test or run                                      Result
=====  ========  ===============================================  ===============================================  ===============================================  ================
IR-1   serious   Slice 3 is written into ``S6`` and ``S7`` but    Latents leave from the slice buffer: each        Bench: every latents beat against the model;     pass (B2, M1)
                 never read, since no slice follows it. The two   channel pair is read back from ``S(2s)`` and     synthesis keeps all 12 top SRAMs; the mutant
                 SRAMs serve no function, and synthesis removes   ``S(2s+1)`` into the latents-out FIFO            run on the RTL as Yosys reads it.
                 them.                                            (design specification, section 3.6).
IR-2   serious   The ``valid`` and ``ready`` outputs were gated   A reset register with asynchronous clear at      Placed timing of the entropy, north and south    pass (B2, P4)
                 by one synchronized reset at the west edge;      each edge gates its outputs and feeds the        ports; bench reset assertions.
                 its release path crosses the die into the        reconstruction unit's reset.
                 65% output budget of the east ports.
=====  ========  ===============================================  ===============================================  ===============================================  ================
