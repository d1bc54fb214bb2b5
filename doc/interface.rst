.. ===========================================================================
.. interface.rst : Galloon-LDEC ports, registers and resets
.. ===========================================================================

=====================================
Galloon-LDEC interface specification
=====================================

1. Ports
========

Every data port is registered inside the level that owns it, and no path
runs combinationally from one input port to an output port. The
exceptions are the assertion of ``rst_n``, which clears a reset register at
each edge asynchronously and so drops that edge's ``valid`` and ``ready``
outputs at once, and the assertion of ``cfg_rst_n``, which drops
``reg_ack`` at once. All ports but
the register port are timed by ``clk``. The register port is timed by
``cfg_clk``.

The table below lists the ports of ``ldec_top``.

=================  ====  =====  ======  =======================================
Port               Dir   Bits   Edge    Use
=================  ====  =====  ======  =======================================
``hyp_valid``      in    1      north   hyperprior beat valid
``hyp_ready``      out   1      north   hyperprior beat ready
``hyp_data``       in    256    north   two channel-rows
``wgt_valid``      in    1      north   weight beat valid
``wgt_ready``      out   1      north   weight beat ready
``wgt_data``       in    128    north   two 64-bit weight words
``clk``            in    1      north   core clock
``ent_idx_valid``  out   1      east    index beat valid
``ent_idx_ready``  in    1      east    index beat ready
``ent_idx_data``   out   48     east    8 scale indices of 6 bits
``ent_sym_valid``  in    1      east    symbol beat valid
``ent_sym_ready``  out   1      east    symbol beat ready
``ent_sym_data``   in    64     east    8 int8 symbols
``lat_valid``      out   1      south   latents beat valid
``lat_ready``      in    1      south   latents beat ready
``lat_data``       out   256    south   two channel-rows of latents
``reg_req``        in    1      west    register request
``reg_write``      in    1      west    1 write, 0 read
``reg_addr``       in    16     west    byte address
``reg_wdata``      in    32     west    write data
``reg_ack``        out   1      west    register acknowledge
``reg_rdata``      out   32     west    read data, valid while ``reg_ack`` is 1
``rst_n``          in    1      west    core reset, active low
``cfg_clk``        in    1      west    configuration clock
``cfg_rst_n``      in    1      west    configuration reset, active low
``scan_en``        in    1      west    scan shift enable
``test_mode``      in    1      west    test mode
``scan_in``        in    7      west    scan chain inputs
``scan_out``       out   7      west    scan chain outputs
=================  ====  =====  ======  =======================================

The data formats and beat orders are given in the design specification,
sections 2 and 4.

1.1 Valid/ready ports
---------------------

A beat is transferred at a rising edge of ``clk`` at which ``valid`` and
``ready`` are both 1. A sender that raises ``valid`` holds it, and its data,
until the transfer. ``ready`` may rise and fall at any time. Every ``valid``
and ``ready`` output of Galloon-LDEC falls as soon as ``rst_n`` is asserted
and stays 0 until the core has left reset, so no transfer completes at or
after the edge at which the reset is asserted.

1.2 Entropy interface
---------------------

At most 16 index beats are outstanding (sent, with their symbol beat not yet
received). The entropy decoder may return symbol beat ``k`` at any time after
it has accepted index beat ``k``, and never waits for index beat ``k+1`` to do
so. ``ent_sym_ready`` is 1 only while an index beat is outstanding and the
latents-out FIFO has room, so a symbol beat sent with no index outstanding
waits.

``ent_idx_data`` is defined only while ``ent_idx_valid`` is 1, and may take
any value while it is 0.

``ent_idx_valid`` is 0 in the cycle after every index transfer. When the next
index beat is waiting, ``ent_idx_valid`` rises again at the following edge,
so index beats are transferred at most every second cycle of ``clk``. One
index beat is needed every 18 cycles at ``LANE_CIN`` 6. The sender rule of
section 1.1 is unchanged.

1.3 Register port
-----------------

The register port uses a four-phase handshake on ``cfg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is 1. The master then drops ``reg_req``, and Galloon-LDEC drops
``reg_ack``. The next request may be raised once ``reg_ack`` is 0. Registers
of the ``cfg_clk`` domain answer in 2 cycles. Registers of the core domain
cross a bridge with two-flop synchronizers in each direction and answer in
at most 10 ``cfg_clk`` cycles, from the edge that samples ``reg_req`` to the
edge that samples ``reg_ack``.

1.4 Neighbours and reset
------------------------

``rst_n`` is also the reset of the entropy decoder, the weight DMA, the
hyperprior source and the latents consumer. Beats in flight at a core reset
are dropped on every side, and every stream restarts at the first beat of a
tile.

2. Registers
============

Addresses are byte addresses of 32-bit registers. Bits 1:0 of ``reg_addr``
are ignored. An address that the map leaves out reads 0 and ignores writes,
and its access completes like a core-domain access; only ID and BRIDGE are
in the ``cfg_clk`` domain. Bits that a register
leaves out read 0. No register has a side effect on read.

The register map is given below.

==========================  =======  ======  ======  ==========================
Address                     Name     Domain  Access  Reset
==========================  =======  ======  ======  ==========================
0x0000                      ID       cfg     RO      constant
0x0004                      BRIDGE   cfg     RO      see below
0x0100                      CONTROL  core    RW      0
0x0104                      STATUS   core    RO      0
0x0200 + 4i (i = 0 to 63)   SCALE    core    RW      none (kept over core reset)
0x0300 + 4(3s+t)            HEADRQ   core    RW      none (kept over core reset)
==========================  =======  ======  ======  ==========================

Address decoding uses bits 15:2. The identification and bridge status
registers answer in the ``cfg_clk`` domain at once, also while the core is
in reset.

The fields are listed below.

===========  =======  ==========================================================
Register     Bits     Field
===========  =======  ==========================================================
ID           31:16    0x1DEC
ID           15:8     ``LANE_CIN``, input channels per lane step (6)
ID           7:0      multipliers per lane, ``4*LANE_CIN`` (24)
BRIDGE       0        1 from the second ``cfg_clk`` edge after ``rst_n`` falls
                      to the fourth after it rises
CONTROL      0        enable: start tiles while 1
STATUS       0        busy: from the start of a tile to its last latents beat
STATUS       1        hyperprior buffer holds a complete tile not yet started
STATUS       31:16    tiles completed (last latents beat sent), modulo 65,536
SCALE i      15:0     scale table entry ``T[i]``
HEADRQ s,t   15:0     multiplier ``Mh[s][t]`` (slice ``s``, ``t`` = 0 mean,
                      1 scale, 2 lrp)
HEADRQ s,t   20:16    shift ``Sh[s][t]``
===========  =======  ==========================================================

3. Shared resources and order
=============================

The cases below are those where two requests meet on one address or
resource. Each gives the outcome or says that the order is free.

=============================================  =================================
Case                                           Outcome
=============================================  =================================
``CONTROL.enable`` cleared during a tile       Every tile that has started
                                               finishes; no tile starts after
                                               the clear.
SCALE or HEADRQ written while ``busy`` is 1    The write completes. Each
                                               element uses the old or the new
                                               value; which one is free.
                                               Software writes them while
                                               ``busy`` is 0.
SCALE or HEADRQ read while decoding            Returns the stored value; the
                                               decode is not disturbed.
Slice-buffer write, latents read and           The write goes first, then the
broadcast read of one SRAM in one cycle        latents read; the broadcast read
                                               waits. Only timing changes.
Hyperprior beat while the buffer holds an      Not accepted (``hyp_ready`` 0)
unstarted tile or a tile still being read      until the tile's last
                                               convolution block has read it.
Symbol beat with no index beat outstanding     Not accepted (``ent_sym_ready``
                                               0).
``rst_n`` asserted during a core-domain        ``reg_ack`` stays 0 while the core
register access                                is in reset. The access completes
                                               after the reset; it is performed
                                               once or twice, which gives the
                                               same result, since a repeated
                                               write stores the same value and
                                               reads have no side effect. A
                                               read returns the value after
                                               the reset.
``cfg_rst_n`` asserted during a core-domain    ``reg_ack`` falls at once. The
register access                                access may or may not be
                                               performed; the core is not
                                               otherwise disturbed.
New request in the first ``cfg_clk`` cycle     Held off until the bridge's reset
after ``cfg_rst_n`` rises                      synchronizer releases and, for a
                                               core-domain request, the previous
                                               handshake has ended; then served
                                               normally.
Beat offered in the first ``clk`` cycle after  Not accepted until the port's
``rst_n`` rises                                ``ready`` rises (section 4.3).
=============================================  =================================

4. Resets
=========

From power-up the registers hold any value, so before its first reset a
domain's outputs can carry valid beats and its SRAMs can be written.
Nothing at a domain's ports or in its buffers is defined until its reset
has been applied once, and neighbours ignore its ports until then.

4.1 Core reset ``rst_n``
------------------------

A core reset alone returns the sequencer, lanes, reconstruction unit,
buffers, FIFOs, credits, scoreboard, ``CONTROL`` and ``STATUS`` to their
reset state. The hyperprior buffer and the weight banks are emptied, so the
next tile's hyperprior and weight streams start again from their first
beats. Outstanding index beats are forgotten, as the entropy decoder is
reset too. The scale table and the head requantization registers keep their
values. The register bridge's ``cfg_clk`` side is not reset: it holds a
core-domain access until the core is out of reset. The identification and
bridge status registers answer throughout.

4.2 Configuration reset ``cfg_rst_n``
-------------------------------------

A configuration reset alone returns the bridge's ``cfg_clk`` side to idle
and drops ``reg_ack`` at once. The core domain keeps decoding. After the
release, the bridge waits until the core side has seen its request fall and
dropped its acknowledge before it takes a new core-domain request; ID and
BRIDGE answer without this wait.

4.3 Minimum lengths
-------------------

Both clocks must run during a reset. Outside a reset ``cfg_clk`` may stop;
decoding goes on, and an open register access completes once it runs again.
The table below gives each reset's minimum length.

=============  ==========  =====================================================
Reset          Minimum     Reason
=============  ==========  =====================================================
``rst_n``      40 ns       8 periods of ``cfg_clk``: the ``cfg_clk`` view passes
                           two synchronizer flops and two plain flops (up to 5
                           cycles with the phase), and every ``clk`` register
                           sees at least 8 edges of reset (43 at 1.08 GHz).
``cfg_rst_n``  40 ns       8 periods of ``cfg_clk``: 2 synchronizer cycles and
                           the bridge's own registers, with margin for phase.
=============  ==========  =====================================================

After ``rst_n`` rises, every core-domain ``valid`` and ``ready`` output stays
0 up to and including the third rising edge of ``clk`` at which ``rst_n`` is
high: two synchronizer stages and the edge reset register. ``hyp_ready`` and
``wgt_ready`` rise just after that edge, or one edge later when the release
meets an edge. After ``cfg_rst_n`` rises, the register port takes a request
within 4 ``cfg_clk`` cycles when no core-domain handshake is open.