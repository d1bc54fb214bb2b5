.. ===========================================================================
.. spec.rst : Galloon-LDEC design specification
.. ===========================================================================

=========================================
Galloon-LDEC latent decoder specification
=========================================

1. Design
=========

Galloon-LDEC is the channel-wise autoregressive latent decoder of a learned
image codec. It decodes the 128-channel int8 latent of a 16x16-position tile
in four slices of 32 channels. For slice ``s`` (0 to 3) a 3x3 convolution
turns the 64 hyperprior channels and the ``32*s`` channels of the earlier
slices into 64 hidden channels. Three 1x1 heads turn the hidden channels into
a mean, a scale and a residual-prediction value (lrp) for every element of
the slice. The reconstruction unit quantizes each scale to a 6-bit index,
sends the indices to the entropy decoder on the east edge, takes back one
symbol per element and writes

``latent = clamp(round(symbol + mean + 0.5*tanh(lrp)), -128, 127)``

into the slice buffer, from which the next slice reads it. Reconstructed
latents also leave on the south port. Convolutions pad the tile edge with
zeros, so every tile decodes on its own.

The design has three levels. The table below gives their planned sizes.

==================  ============================  ===========  ==============================
Level               Instances                     Own cells    SRAMs inside
==================  ============================  ===========  ==============================
``ldec_lane``       ``u_lane0`` to ``u_lane3``    24,000       2 x ``fakeram_256x64``
``ldec_recon``      ``u_recon``                   19,000       none
``ldec_top``        1                             11,000       12 x ``fakeram_256x128``
==================  ============================  ===========  ==============================

The lanes are one hardened block placed four times with no parameter
override. A lane does not know its index.

Synthesis at ``LANE_CIN = 6`` gives more cells than planned. The table below
compares the plan's estimates with the cell count of each level's
synthesized netlist, without SRAMs and hardened blocks.

==================  ===========  ===========  ======  ======
Level               Planned      Synthesized  Ratio   Run
==================  ===========  ===========  ======  ======
``ldec_lane``       24,000       36,959       1.54    S3
``ldec_recon``      19,000       34,358       1.81    S3
``ldec_top``        11,000       27,321       2.48    Y1
==================  ===========  ===========  ======  ======

Two causes are known. Synthesis maps for delay (ABC's delay script, no
adder map, LVT, RVT and SLVT cells), which buffers and duplicates logic on
long paths instead of sharing it. In the reconstruction unit the scale
quantizer compares the 8 scales of a beat with 63 table entries in one
stage, which is 504 comparators of 16 bits. Full scan adds no cells to
these counts, because every flop is swapped for its scan flop one for one
at the floorplan, but it raises the area, since a scan flop is 25% larger
than the plain flop.

2. Numeric formats
==================

All arithmetic is two's complement. "wrap24" reduces a value modulo 2^24 to
the signed range. "sat16" saturates to -32768..32767.

The formats at each stage are listed in the table below.

=========================  ========  ===========================================
Quantity                   Bits      Format
=========================  ========  ===========================================
hyperprior feature         8         signed integer
latent, symbol, weight     8         signed integer
accumulator, partial sum   24        signed, wrap24 after every addition
hidden activation          8         0 to 127 (after ReLU and clamp)
requantization M           16        unsigned multiplier
requantization S           5         right shift, 0 to 31
mean                       16        signed Q11.4 (value = code / 16)
scale                      16        signed code, negative read as 0
lrp                        16        signed Q7.8 (value = code / 256)
correction, pending value  18        signed Q9.8 (value = code / 256)
scale index                6         0 to 63
=========================  ========  ===========================================

2.1 Requantization
------------------

For an accumulator ``x`` (24-bit), a multiplier ``M`` and a shift ``S``:

``rq(x, M, S) = (x * M + R) >>> S``, with ``R = 2^(S-1)`` for ``S > 0`` and
``R = 0`` for ``S = 0``. The product (40 bits) and the sum with ``R`` (41
bits) are exact, and the shift is arithmetic (floor).

A hidden activation is ``min(max(rq(acc, M, S), 0), 127)``. A head output is
``sat16(rq(wrap24(sum of four lane partial sums), M, S))``.

2.2 Convolution
---------------

The input channels of slice ``s`` are numbered ``ci = 0 .. Cin-1`` with
``Cin = 64 + 32*s``. Channels 0 to 63 are the hyperprior channels. Channel
``64 + 32*s' + c`` is latent channel ``c`` of the earlier slice ``s'``.

For hidden channel ``n`` (0 to 63) at row ``y`` and position ``x``:

``acc = wrap24(B[n] + sum over ci, dy, dx of W[n][ci][dy][dx] * a[ci][y+dy-1][x+dx-1])``

where ``dy`` and ``dx`` run from 0 to 2 and ``a`` is 0 outside the tile. The
hidden activation is ``min(max(rq(acc, Mc[n], Sc[n]), 0), 127)``. Because
every partial sum is reduced modulo 2^24, the order of the additions does not
change the result. The slice-0 worst case (576 products of 16,384) exceeds
2^23 and wraps. This is the specified behaviour.

2.3 Heads
---------

Head output ``o = 3*c + t`` (``c`` = 0 to 31, ``t`` = 0 mean, 1 scale,
2 lrp) of slice ``s`` is

``h = wrap24(HB[o] + sum over n of HW[o][n] * hidden[n][y][x])``

and its value is ``sat16(rq(h, Mh[s][t], Sh[s][t]))``, where ``Mh`` and
``Sh`` are the head requantization registers (see the interface
specification, section 3).

2.4 Scale index
---------------

The scale table holds 64 unsigned 16-bit entries ``T[0..63]``. With
``s' = max(scale, 0)``, the index is the number of entries ``i`` in 0 to 62
for which ``s' > T[i]``. Entry 63 is stored and read back but takes no part
in the index. The rule holds for any table contents, monotonic or not.

2.5 Correction
--------------

The correction is ``0.5*tanh(lrp / 256)`` in units of 1/256, by linear
interpolation between nine knots:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
k      0    1    2    3    4    5    6    7    8
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===
Y[k]   0    59   97   116  123  126  127  128  128
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===

``Y[k]`` is ``128*tanh(k/2)`` rounded to the nearest integer. With
``a = |lrp|`` (0 to 32768):

* for ``a >= 1024``, ``c = 128``;
* otherwise ``k = a >> 7``, ``f = a & 127`` and
  ``c = Y[k] + (((Y[k+1] - Y[k]) * f + 64) >> 7)``.

The correction is ``c`` for ``lrp >= 0`` and ``-c`` for ``lrp < 0``.

2.6 Reconstruction
------------------

The pending value of an element is ``m = sat18(16*mean + correction)``,
saturated to -131072..131071. With the symbol ``q``:

``latent = min(max((256*q + m + 128) >>> 8, -128), 127)``

Saturating ``m`` never changes a latent, because any ``|m| >= 2^17`` already
drives the result to a clamp limit for every symbol.
The reconstruction unit keeps ``(m + 128) >>> 8`` saturated to 9 bits
(-256 to 255) in its pending FIFO, and adds the symbol to that. Every value
lost to this saturation clamps the latent for any symbol, so the latents are
the same.

3. Operation
============

3.1 Tile sequence
-----------------

A tile starts when ``CONTROL.enable`` is 1 and the hyperprior buffer holds a
complete tile. The sequencer then walks slices 0 to 3 and, in each slice,
rows 0 to 15. For each row it runs a convolution phase and then a head
phase. Tiles follow each other while ``enable`` stays 1. Clearing ``enable``
during a tile lets that tile finish. A tile starts when the sequencer takes
it, and ``STATUS`` bit 1 then falls; this can be before the previous tile's
last latents beat.

All four lanes run the same schedule in lockstep on the same activations.
Lane ``l`` owns hidden channels ``16*l`` to ``16*l + 15``.

3.2 Convolution phase
---------------------

A lane takes ``LANE_CIN = 6`` input channels in each multiply step. The
input channels of a slice form ``G = ceil(Cin/6)`` groups (11, 16, 22 and 27
for slices 0 to 3), and group ``g`` holds channels ``6g`` to ``6g+5``.
Channels at or above ``Cin`` in the last group are padding channels
(channels 64 and 65 of slice 0, 128 to 131 of slice 2, 160 and 161 of
slice 3). Their activations are 0 and their weights are 0.

For each of its 16 hidden channels (block ``j`` = 0 to 15, hidden channel
``16*l + j``) a lane runs one weight block. A block first reads its bias word
and its requantization word, and then, for each group ``g = 0 .. G-1``, each
kernel row ``dy``, each position quad ``q`` (positions ``4q`` to ``4q+3``)
and each kernel column ``dx``, one weight word of 6 int8 weights. In that
cycle the lane's 24 multipliers form the products for 4 positions and 6
input channels and add them into the 4 accumulators of quad ``q``. Each
weight word is read four times, once for each quad. A block takes ``36*G``
multiply steps (396, 576, 792 and 972) and ``2 + 36*G`` cycles. After the
last step of quad 3 the 16 accumulators are requantized, one per cycle, into
the lane's hidden store (16 channels x 16 positions x 8 bits).

Activations reach the lanes as channel-rows. A channel-row is one channel at
the 16 positions of one tile row (128 bits, position ``p`` in bits
``8p+7:8p``). The activation window of group ``g`` and kernel row ``dy``
holds channels ``6g`` to ``6g+5`` at row ``y + dy - 1`` (all zero outside the
tile). It is sent as 3 broadcast beats, which carry the channel pairs ``3g``,
``3g+1`` and ``3g+2`` (pair ``m`` is channels ``2m`` and ``2m+1``). Each lane
holds two windows, one in use for 12 cycles while the other fills in 3.

A pair never spans two buffers, because 64 and every slice boundary are
even, but a group can take pairs from two buffers. In slice 1, for example,
group 10 holds hyperprior channels 60 to 63 and channels 0 and 1 of slice 0.
A pair made of padding channels reads no SRAM, and its window slot is filled
with zeros.

3.3 Head phase
--------------

For each output ``o = 0 .. 95`` (in the order of section 2.3) each lane reads
the output's two head weight words, and the lane whose ``head_bias_en`` the
sequencer raises (lane ``o mod 4``) also reads the output's bias word. The
lane then runs 4 quads of 3 cycles. In step ``i`` (0 to 2) of a quad the
hidden channels ``6i`` to ``6i+5`` that are below 16 are multiplied at the
quad's 4 positions by their head weights and summed. Step 2 uses channels 12
to 15 on multiplier columns 0 to 3, and columns 4 and 5 add 0. After the
third step the lane sends the 4 partial sums of the quad. A lane that does
not own the bias starts each quad from 0. An output takes 12 cycles, so a
head phase takes 1,152 cycles. The head phase starts at least 32 cycles
after the last convolution step of the row, so that the last block's
requantization has reached the hidden store.

The gather unit adds the four lanes' partial sums (wrap24), requantizes them
with the slice's head registers and collects mean, scale and lrp of one
channel. After output ``3c + 2`` it sends the channel's 16 elements to the
reconstruction unit as two beats of 8 elements (positions 0 to 7, then 8 to
15). A channel thus reaches the reconstruction unit every 36 cycles while the
head phase runs unstalled.

3.4 Pending credits
-------------------

The reconstruction unit keeps each beat's 8 pending values until the
matching symbol beat arrives, in a pending FIFO of 16 beats. The sequencer
holds a credit count, 16 after reset. It starts the three head outputs of a
channel only when at least 2 credits remain, and then takes 2. The
reconstruction unit returns one credit each time a symbol beat frees a
pending entry. When credits run out, all lanes wait, and no element is lost
however long the entropy decoder takes.

3.5 Slice loop and scoreboard
-----------------------------

Each symbol beat is registered at the east edge, reconstructed, registered
at the reconstruction unit's output, merged in the top with the other half
of its channel-row and written into the slice buffer. The fakeram has no
write mask, so every symbol beat writes the whole 128-bit word. The pipeline
does not stall once a symbol is accepted.

====  =====================================  ============================
Edge  Register                               Unit
====  =====================================  ============================
1     east symbol register                   top, beside the east pins
2     sum and clamp register                 reconstruction unit
3     output register                        reconstruction unit
4     merge register                         top
5     slice-buffer SRAM write                top
====  =====================================  ============================

The symbol-to-write latency counts the rising edges from the one that
accepts a symbol beat at the east pins to the one that writes the beat's
values into the slice buffer, both included. It is 5 by design, against a
limit of 9, at both clock rates.

The scoreboard counts the symbol beats written in the current tile. Symbol
beats arrive in the order of section 4.3, so row ``r`` of slice ``s`` is
complete when ``64*(16*s + r + 1)`` beats of the tile are written. A window
that reads slice ``s'`` at row ``r`` waits until that row is complete.

A slice-buffer write or latents read has priority over a broadcast read of
the same SRAM. A broadcast read that loses is held until it wins, and the
lanes stall until the window is complete.

3.6 Latents out and symbol flow control
---------------------------------------

Latents leave from the slice buffer. Once both channel-rows of a channel
pair of one row are written, the pair is read back from ``S(2s)`` and
``S(2s+1)`` at address ``p*16 + r``, each SRAM in a cycle in which it is not
written, and the two halves form one 256-bit latents beat. Every latent of
every slice, slice 3 included, thus passes through the buffer once on its way
out. A slice-buffer SRAM serves, in order of priority, a symbol write, a
latents read and a broadcast read.

Latents beats leave through a latents-out FIFO of 4 beats, the output
register that drives ``lat_data`` included. With ``lat_ready`` high and the
FIFO empty, a pair's latents beat is transferred at most 10 cycles after the
pair's last symbol beat. ``ent_sym_ready``
is registered, and is high only while an index beat is outstanding and at
least 2 FIFO beats are free, counting the beats of pairs still being written
or read back. Up to 6 symbol beats can still be in flight when it falls, and
the 2 free beats (8 symbol beats) take them.

3.7 Hyperprior buffer
---------------------

The hyperprior buffer holds one tile. ``hyp_ready`` is high while the buffer
is free. It falls after the 512th beat of a tile and rises two cycles after
the last convolution block of the tile (slice 3, row 15, block 15) has read
its last hyperprior window.

4. Buffers and stream orders
============================

4.1 Buffer mapping
------------------

Every buffer access is one channel-row. The table below gives where each
channel-row is kept.

=============  ===========  =====================================================
Buffer         SRAMs        Channel ``c``, row ``r`` is at
=============  ===========  =====================================================
Hyperprior     H0 to H3     SRAM ``H(c mod 4)``, address ``(c div 4)*16 + r``
Slice ``s``    S(2s),       SRAM ``S(2s + c mod 2)``, address ``(c div 2)*16 + r``
               S(2s+1)
=============  ===========  =====================================================

A broadcast beat carries channels ``2m`` and ``2m+1`` of the combined input
numbering, which always lie in two different SRAMs.

4.2 Hyperprior stream
---------------------

A tile is 512 beats. Beat ``b = 16*p + r`` (channel pair ``p`` = 0 to 31,
row ``r`` = 0 to 15) carries channel ``2p`` of row ``r`` in bits 127:0 and
channel ``2p+1`` in bits 255:128, with position 0 in the lowest byte of each
half.

4.3 Index, symbol and latents order
-----------------------------------

Index beat ``k`` and symbol beat ``k`` describe the same 8 elements. Within a
tile they run in the order slice, row, channel, then positions 0 to 7 and 8
to 15, which is 64 beats a row and 4,096 a tile. Element ``e`` of an index
beat is in bits ``6e+5:6e``, and of a symbol beat in bits ``8e+7:8e``.

A latents beat carries channels ``2p`` (bits 127:0) and ``2p+1`` (bits
255:128) of one row of one slice, with position 0 in the lowest byte of each
half, in the order slice, row, channel pair, 1,024 beats a tile.

4.4 Weight stream
-----------------

Weights arrive in the order of use. For every tile, slice ``s`` and row
``r``, the stream carries 16 convolution blocks (``j`` = 0 to 15) and then one
head block. Each lane's part of a block is a list of 64-bit words. The beats
of a block deal the lanes in turn: beat ``i`` belongs to lane ``i mod 4`` and
carries that lane's words ``2*(i div 4)`` (bits 63:0) and ``2*(i div 4) + 1``
(bits 127:64). A beat never spans two blocks. The whole set of weights is
sent again for every row.

Words of lane ``l`` in convolution block ``j`` (``G = ceil(Cin/6)`` groups)
are given below. Byte ``k`` runs from 0 to 5, and a padding channel's byte is
0. When ``9G + 2`` is odd (slices 0 and 3), word ``9G + 2`` is a padding
word of zeros. It is written into the bank and never read.

==================  ===============================================================
Word                Content
==================  ===============================================================
0                   bias ``B[16l+j]`` in bits 23:0
1                   ``Mc[16l+j]`` in bits 15:0, ``Sc[16l+j]`` in bits 20:16
``2+9g+3dy+dx``     byte ``k`` (bits ``8k+7:8k``) is ``W[16l+j][6g+k][dy][dx]``
``9G+2``            0, in slices 0 and 3 only
==================  ===============================================================

The table below gives the resulting block sizes.

=======  ===  ===========  ==========================
Slice    G    Words        Beats, four lanes
=======  ===  ===========  ==========================
0        11   102          204
1        16   146          292
2        22   200          400
3        27   246          492
=======  ===  ===========  ==========================

Words of lane ``l`` in the head block (216 words):

==================  ==========================================================
Word                Content
==================  ==========================================================
``2o + h``          byte ``k`` is ``HW[o][16l + 8h + k]`` (``o`` = 0 to 95,
                    ``h`` = 0 or 1)
``192 + i``         bias ``HB[4i + l]`` in bits 23:0 (``i`` = 0 to 23)
==================  ==========================================================

Bits that the tables leave out (bits 63:48 of a convolution weight word
among them) are sent as 0 and ignored. A head block is 432 beats, so a row is
16 convolution blocks and 432 beats (3,696, 5,104, 6,832 and 8,304 beats for
slices 0 to 3) and a tile 382,976 beats.

5. Partitions and their interfaces
==================================

Every partition port is registered inside the partition. The lane and the
reconstruction unit take the top's synchronized core reset on ``rst_n`` and
use it as a synchronous reset.

5.1 Lane
--------

The lane's ports are listed below. "Common" inputs are driven alike into all
four lanes.

====================  ====  =====  ==============================================
Port                  Dir   Bits   Use
====================  ====  =====  ==============================================
``clk``               in    1      core clock
``rst_n``             in    1      synchronized core reset, active low
``scan_en``           in    1      scan shift enable
``test_mode``         in    1      test mode, clock-gate test enable
``scan_in``           in    1      scan chain input
``scan_out``          out   1      scan chain output
``wgt_wr_valid``      in    1      weight beat for this lane
``wgt_wr_bank``       in    1      bank to write
``wgt_wr_addr``       in    7      beat index ``a`` in the block
``wgt_wr_data``       in    128    words ``2a`` (63:0) and ``2a+1`` (127:64)
``rd_en``             in    1      common: read the weight bank
``rd_bank``           in    1      common: bank to read
``rd_addr``           in    8      common: word address
``rd_dest``           in    3      common: where the word goes (table below)
``mac_en``            in    1      common: a multiply step
``mac_head``          in    1      common: 0 convolution, 1 head
``mac_quad``          in    2      common: position quad
``mac_dx``            in    2      common: kernel column (convolution)
``mac_half``          in    1      common: unused, driven 0
``mac_win``           in    1      common: window to read (convolution)
``mac_first``         in    1      common: first step of the quad's sum
``mac_last``          in    1      common: last step of the quad's sum
``mac_chan``          in    4      common: hidden channel of the block
``head_bias_en``      in    1      this lane owns the head bias being read
``act_valid``         in    1      common: activation beat
``act_win``           in    1      common: window to write
``act_slot``          in    2      common: channel pair in the window, 0 to 2
``act_data``          in    256    common: channels ``2*slot`` (127:0), ``2*slot+1``
``psum_valid``        out   1      partial sums of one quad of a head output
``psum_data``         out   96     position ``p`` in bits ``24p+23:24p``
====================  ====  =====  ==============================================

``rd_dest`` names the register that takes the word read in the same cycle:
0 none, 1 convolution weight (used by the ``mac_en`` step of the same cycle),
2 convolution bias, 3 convolution requantization word, 4 head word half 0,
5 head word half 1, 6 head bias. The head bias is kept only if
``head_bias_en`` is 1 in that cycle, and is taken as 0 otherwise.

Cycle contract, for a command presented at the lane pins in cycle ``t``:

* A convolution step reads the window ``mac_win`` as left by every
  activation beat presented up to cycle ``t+1``, and is not affected by beats
  presented from cycle ``t+2`` on.
* A convolution step multiplies weight byte ``k`` (0 to 5) by the window's
  channel ``k`` at position ``4q+p+dx-1`` for position ``p`` of the quad (0 outside positions 0 to 15). A step with
  ``mac_first`` starts from the block's bias. A step with ``mac_last`` makes
  the quad's 4 sums final. The ``mac_last`` step of quad 3 starts the
  requantization of all 16 sums with the block's requantization word into
  hidden channel ``mac_chan``, which is complete 32 cycles later.
* The lane counts the 3 head steps of a quad from the step with
  ``mac_first``. Multiplier column ``k`` of step ``i`` takes hidden channel
  ``6i+k`` at positions ``4q`` to ``4q+3`` and byte ``(6i+k) mod 8`` of head
  word half ``(6i+k) div 8``. Columns with ``6i+k >= 16`` add 0. The lane
  ignores ``mac_half``. A head step with ``mac_first`` and quad 0 starts a new output: the words and bias read since
  the previous output's first step become current. ``mac_first`` starts the
  quad's sum from the current bias. ``mac_last`` sends the quad's 4 sums on
  ``psum_data``, with ``psum_valid`` high in cycle ``t+8``.
* A weight beat is written into the bank over the two cycles after it is
  registered. Beats to one lane come at least 2 cycles apart. The top never
  writes a bank in a cycle in which it reads that bank.

5.2 Reconstruction unit
-----------------------

====================  ====  =====  ==============================================
Port                  Dir   Bits   Use
====================  ====  =====  ==============================================
``clk``, ``rst_n``    in    1      core clock, synchronized core reset
``scan_en``,          in    1      scan shift enable, test mode
``test_mode``
``scan_in``           in    1      scan chain input
``scan_out``          out   1      scan chain output
``rc_valid``          in    1      a beat of 8 elements from the gather unit
``rc_mean``           in    128    element ``e`` in bits ``16e+15:16e``
``rc_scale``          in    128    as above
``rc_lrp``            in    128    as above
``rc_credit``         out   1      one pending entry freed (one-cycle pulse)
``lat_space``         in    1      latents-out FIFO has at least 2 free beats
``rec_valid``         out   1      8 reconstructed latents
``rec_data``          out   64     element ``e`` in bits ``8e+7:8e``
``tbl_we``            in    1      scale-table write
``tbl_addr``          in    6      scale-table entry
``tbl_wdata``         in    16     value to write
``tbl_rdata``         out   16     entry at ``tbl_addr`` two cycles before
``ent_idx_*``,        \-    \-     the entropy interface, straight to the top's
``ent_sym_*``                      ports (see the interface specification)
====================  ====  =====  ==============================================

``rc_valid`` has no ready. The credits of section 3.4 keep the pending FIFO
from overflowing. The top gates ``ent_idx_valid`` and ``ent_sym_ready`` at
its east pins with a reset register of its own, which is cleared by the
core reset pin, so both fall as soon as the reset is asserted. A symbol
beat is taken only while the gated ``ent_sym_ready`` is high, by the top's
east symbol register beside the east pins, and the unit sees it in the
next cycle.

Index beats leave the unit from one 48-bit output register behind the index
FIFO, with a valid bit, and the top holds the beat's sent flag in its east
index register beside the east pins. ``ent_idx_ready`` arrives late in the
cycle, so it passes one AND gate into the sent flag and reaches nothing
else: ``ent_idx_valid`` is the valid bit with the sent flag clear, gated at
the pins. In the cycle after a transfer the flag holds ``ent_idx_valid`` low
while the register reloads from the FIFO head, so beats leave in FIFO order
at most every second cycle (the interface specification, section 1.2). One
beat is needed every 18 cycles at ``LANE_CIN`` 6. The sent flag has no reset
term, so that the ready path keeps its single gate. It clears one edge after
the valid bit does; a transfer that it records as the reset starts never
reached the gated pins, and the unit's own reset register clears the valid
bit at the next edge. ``ent_idx_data`` is defined only while
``ent_idx_valid`` is 1.

6. Clocks, resets and modes
===========================

The clocks are listed below. SDC clock names equal their ports.

===========  ============================  =========  ==========================
Clock        Mode ``func``                 ``shift``  Uncertainty setup / hold
===========  ============================  =========  ==========================
``clk``      0.926 ns (1.08 GHz);          10 ns      3% of period / 8 ps
             0.893 ns (1.12 GHz, ECO)
``cfg_clk``  5 ns, asynchronous to clk     10 ns      3% of period / 8 ps
===========  ============================  =========  ==========================

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
a reset synchronizer in each domain that uses them. ``rst_n`` has one in each
domain, because the register bridge must see the core's reset. The bridge's
view of ``rst_n`` passes through two more ordinary ``cfg_clk`` flops before
any bridge logic uses it, so that every bridge flop sees the reset assert in
the same cycle. Flops take a synchronous reset behind the synchronizer,
because ASAP7 has no scan flop with an asynchronous reset. Every ``valid``
and ``ready`` output is gated by its domain's synchronized reset.

Where the core reset is used far from its synchronizer, it is registered
again beside the logic that uses it. An edge reset register is cleared at
once by the ``rst_n`` pin and takes the synchronized reset one edge later.
The table below lists the core reset registers, with the rising edge of
``clk`` after which each one's output is high. Edges are counted from the
first at which ``rst_n`` is high. Logic with a synchronous reset behind a
register leaves its reset state at the next edge, and a gated output can
rise just after the edge given.

=====================  ===============================  ===========
Register               Drives                           High after
                                                        edge
=====================  ===============================  ===========
``u_core_reset_sync``  bridge core side, registers,     2
                       hyperprior loader, weight
                       dealer, sequencer, window
                       fetch, broadcast, gather,
                       latents-out stage
``u_north_reset``      gates of ``hyp_ready`` and       3
                       ``wgt_ready``
``u_south_reset``      gate of ``lat_valid``            3
``u_east_reset``       gates of ``ent_idx_valid`` and   3
                       ``ent_sym_ready``
``u_recon_reset``      ``u_recon.rst_n``, which gates   3
                       the unit's transfer counting
``u_recon.reset_q``    the reconstruction unit's flops  4
``u_writer_reset``     symbol writer                    3
``g_lane_reset``       each lane's ``rst_n``            3
=====================  ===============================  ===========

The lane registers are plain flops, so a lane also enters reset one edge
after the synchronizer. ``rec_valid`` is not gated by a reset. It can stay
high for two edges after the reset is asserted, until the unit's registered
copy has cleared it, and its readers (the symbol writer and the latents-out
stage) are then already held, because the pin clears their reset registers
at once. The symbol
writer leaves reset at the same edge as the unit's ``rst_n`` and one edge
before the unit's flops, so ``rec_valid`` is still 0 when it starts. The
sequencer and the latents-out stage leave reset one edge before the writer.
Until the first symbol beat has passed through the unit they see only the
writer's reset outputs (no write, scoreboard 0, quarter 0).

Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1 and shifts every
chain at 100 MHz on both clocks. Chains never mix clocks and never end on a
synchronizer's first stage. Clock gates are ICG cells behind a wrapper, with
the test enable tied to ``test_mode``.

Scan chains, one per partition instance and one per clock at the top:

=============  ===============================
Chain          Flops
=============  ===============================
0              top, ``clk``
1              top, ``cfg_clk``
2              ``u_recon``
3 to 6         ``u_lane0`` to ``u_lane3``
=============  ===============================

7. Throughput
=============

A lane has ``4*LANE_CIN`` multipliers, which is 24 at ``LANE_CIN = 6``. The
ideal cycle count of a tile is the number of multiply steps, padding
channels included. It is ``16*16*36*G`` for the convolutions of a slice and
``16*96*12`` for its heads, listed below for four lanes of 24.

=======  ==============  ====================  =====  ======================
Slice    Input channels  MACs per position     G      Ideal cycles per tile
=======  ==============  ====================  =====  ======================
0        64              36,864 + 6,144        11     119,808
1        96              55,296 + 6,144        16     165,888
2        128             73,728 + 6,144        22     221,184
3        160             92,160 + 6,144        27     267,264
Total                    282,624                      774,144
=======  ==============  ====================  =====  ======================

The limit is 640,000 cycles a tile at 32 MACs a lane and scales inversely
with the MACs, so it is 853,333 cycles at 24. ``tile_cycles`` counts ``clk``
cycles from a tile's first hyperprior beat to its last latents beat, with
every neighbour ready. Sign-off holds
``tile_cycles * lane_macs / 32`` from the testbench to 640,000. That leaves
79,189 cycles (10% of the ideal count) for the two bias reads of each block
(2,048 a tile), the requantization gap before each head phase (at least
2,048), the slice-0 head-block load (at most 576), window and pipeline
fills, and stalls for credits and scoreboard waits.

8. Floorplan, layers and power
==============================

The outlines are set from the synthesized area of each level and the
specification's starting utilization (standard cells and macros over the
core). The table below derives them from the run of the first placement
record.

================  =============  ============  =======  ================
Level             Cells and      Utilization   Aspect   Outline (um)
                  macros (um2)                 (w:h)
================  =============  ============  =======  ================
``ldec_lane``     7,500          52%           2:1      172.8 x 86.4
``ldec_recon``    5,174          58%           1:2      68.3 x 136.5
``ldec_top``      \-             \-            2.5:1    736.1 x 294.4
================  =============  ============  =======  ================

The top's width is four lanes, three 8.2 um channels and the margins. The
four lanes sit in a row along the north edge (R0), on a 0.432 um grid so
that their pins land on the top's tracks. The reconstruction unit sits on
the east edge below lane 3, 6 um from the die edge. The 12 buffer SRAMs
form a row of six mirrored pairs below lanes 1 and 2, with each pair's pins
facing its shared 11.8 um channel. Every channel is at most 12 um wide. The
band between the lanes and the SRAM row holds the broadcast registers, the
weight dealer and the gather unit; the register bridge and sequencer are on
the west side.

Pins are placed by edge: every lane pin on the lane's south edge; the
entropy pins on the reconstruction unit's east edge and its gather and
register pins on its west edge; at the top, ``hyp_`` and ``wgt_`` on the
north edge on M7 (they cross the lanes on M7, because M6 carries the
straps), ``ent_`` on the east edge, ``lat_`` on the south edge, and the
register port, ``cfg_clk``, resets and scan ports on the west edge. The
top's ``clk`` is on the north edge on M7, over the channel between lanes 1
and 2, so that it enters the band at the centre of the clock tree. Each level's
pin order is written to ``build/<level>/pin_order.txt``.

Signals use M1 to M5 in a lane, M1 to M6 in the reconstruction unit and M1
to M7 at the top. The lane's grid ends in M5 straps, which are its supply
pins, and the top joins them with M6 straps. The reconstruction unit's grid
ends on M6 and is joined from M7. M8 and M9 carry the top's mesh only. The
static IR-drop limit of 3% is shared as 2% for the top and 1% inside each
partition, since the drops add. SRAM power for the analysis is 1.0 mW per
``fakeram_256x64`` and 1.6 mW per ``fakeram_256x128`` at 1.12 GHz
(estimates).
