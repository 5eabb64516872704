.. ======================================================================
.. interface.rst: ports, registers and ordering rules
.. ======================================================================

#################
Decoder interface
#################

1. Ports
========

The ports are listed below by interface. Every signal port is
synchronous to the clock named in its row.

===================================  ===  =====  =========================================
Port                                 Dir  Clock  Function
===================================  ===  =====  =========================================
``clk``                              in          core clock
``rst_n``                            in          ``clk`` domain reset, active low
``aclk``                             in          register clock
``aresetn``                          in          ``aclk`` domain reset, active low
``score_valid``                      in   clk    beat offered
``score_ready``                      out  clk    beat accepted when both are high
``score_data[31:0]``                 in   clk    four senone scores, byte k is senone 4w + k
``word_end_valid``                   out  clk    word end offered
``word_end_ready``                   in   clk    word end taken when both are high
``word_end_data[31:0]``              out  clk    word end record
``axi_awaddr[13:0]``                 in   aclk   write address
``axi_awvalid``, ``axi_awready``     i/o  aclk   write address handshake
``axi_wdata[31:0]``                  in   aclk   write data
``axi_wstrb[3:0]``                   in   aclk   write byte strobes
``axi_wvalid``, ``axi_wready``       i/o  aclk   write data handshake
``axi_bresp[1:0]``                   out  aclk   write response
``axi_bvalid``, ``axi_bready``       i/o  aclk   write response handshake
``axi_araddr[13:0]``                 in   aclk   read address
``axi_arvalid``, ``axi_arready``     i/o  aclk   read address handshake
``axi_rdata[31:0]``                  out  aclk   read data
``axi_rresp[1:0]``                   out  aclk   read response
``axi_rvalid``, ``axi_rready``       i/o  aclk   read data handshake
``irq``                              out  aclk   interrupt, active high
``scan_en``                          in          scan shift enable
``test_mode``                        in          test mode
``scan_in[7:0]``                     in          scan chain inputs
``scan_out[7:0]``                    out         scan chain outputs
===================================  ===  =====  =========================================

1.1 Score input
---------------

A frame is 256 beats. Beat ``w`` carries senones ``4w`` to ``4w + 3``
in bytes 0 to 3. ``score_ready`` is low while the decoder is idle or
in reset, and between the last beat of a frame and the first beat that
the next frame can take. The decoder counts beats itself, so the scorer
must restart at a frame boundary whenever ``rst_n`` or the start bit
has begun a new utterance.

1.2 Word-end output
-------------------

One word end per frame, in frame order, in the record format of the
specification (frame number modulo 512, word id, score).
``word_end_valid`` stays high with the data stable until the word end
is taken. It is low during ``rst_n``.

1.3 AXI4-Lite slave
-------------------

The slave serves one access at a time. It accepts a write only when
address and data are offered together, and raises ``axi_awready`` and
``axi_wready`` in the same cycle. A write takes effect no earlier than
its handshake. When a write and a read are both offered in a cycle in
which the slave is free, the write is served first. The slave chooses
at the ``aclk`` edge at which it becomes free, among the requests
offered before that edge, and raises the chosen ready in the next
cycle. A request offered later waits for the next choice. Address bits
1:0 are ignored. Byte strobes are honoured in every
register and memory window that can be written.

======  ======  ===================================================
Code    Name    Returned for
======  ======  ===================================================
0b00    OKAY    a completed access
0b10    SLVERR  a write refused because the decoder is running, a
                write to a read-only window
0b11    DECERR  an address that maps to nothing; reads return 0
======  ======  ===================================================

A refused or undecoded write has no effect. Writes to read-only
registers have no effect and return OKAY.

2. Address map
==============

The 14-bit address space is divided as follows.

=================  ======  ==============  ============================
Range              Domain  Access          Contents
=================  ======  ==============  ============================
0x0000 - 0x0027    both    see 2.1         registers
0x1000 - 0x1FFF    clk     RW when idle    network, state s at 4s
0x2000 - 0x23FF    clk     RW when idle    fan-out table, entry i at 4i
0x3000 - 0x37FF    clk     RO any time     backpointer ring, record r
                                           at 4r
other              aclk    none            DECERR
=================  ======  ==============  ============================

A write to the network or fan-out window while the decoder is running
is refused with SLVERR. A read of those windows while running returns 0
with SLVERR. A write to the backpointer window returns SLVERR.

2.1 Registers
-------------

The registers are listed below. Reset values apply after the reset of
the register's own domain.

======  ===========  ======  ======  ============  ==========================================
Offset  Name         Domain  Access  Reset         Fields
======  ===========  ======  ======  ============  ==========================================
0x00    ID           aclk    RO      0x5653_4402   block identifier (0x5653_4401 in release 1.0)
0x04    CONTROL      clk     W       0             [0] START, [1] STOP; reads 0
0x08    STATUS       clk     RO      0             [0] running, [1] stop pending, set by STOP
                                                   while running and cleared when running
                                                   falls
0x0C    BEAM         clk     RW      0x0000_0400   [15:0] beam
0x10    PRUNE        clk     RW      0x0006_0100   [8:0] MAX_ACTIVE, [19:16] BIN_SHIFT
0x14    START_LIST   clk     RW      0             [7:0] fan-out index of the start list
0x18    FRAMES       clk     RO      0             [15:0] frames ended in this utterance,
                                                   modulo 65,536
0x1C    BP_COUNT     clk     RO      0             [15:0] records written, saturating at
                                                   65,535; below that, the next record goes
                                                   to BP_COUNT mod 512
0x20    IRQ_STATUS   aclk    W1C     0             [0] done, [1] frame
0x24    IRQ_ENABLE   aclk    RW      0             [0] done enable, [1] frame enable
======  ===========  ======  ======  ============  ==========================================

``irq`` is high while ``IRQ_STATUS.done`` and ``IRQ_ENABLE`` bit 0 are
both set, or ``IRQ_STATUS.frame`` and ``IRQ_ENABLE`` bit 1 are both
set, one ``aclk`` cycle after the bits. ``IRQ_STATUS.done`` is set
whenever ``STATUS.running`` falls, whether after a stop or because
``rst_n`` ended an utterance. ``IRQ_STATUS.frame`` is set at every frame
end, at the first ``aclk`` edge after the edge at which ``FRAMES``
advances, and never by ``rst_n`` (specification 8.3). When an event and a write of 1 to clear its bit
fall in one cycle, the bit stays set. Release 1.0 has neither
``IRQ_STATUS.frame`` nor ``IRQ_ENABLE`` bit 1, which read 0 there.
CONTROL acts only when ``axi_wstrb[0]`` is set.

BEAM, PRUNE and START_LIST can be written only while the decoder is
idle. A write while it runs is refused with SLVERR. MAX_ACTIVE values
of 0 act as 1, and values above 256 act as 256. Reserved bits read 0.

CONTROL acts as follows.

===========================  ==============================================
Write                        Effect
===========================  ==============================================
START while idle             starts an utterance
START while running          none
STOP while running           the utterance ends after the frame whose first
                             beat has been accepted; a load not yet begun is
                             cancelled
STOP while idle              none
START and STOP together      STOP alone
===========================  ==============================================

3. Ordering and collisions
==========================

This section gives the outcome wherever two requests can meet on one
address or resource.

==============================================  ====================================================
Case                                            Outcome
==============================================  ====================================================
Several fan-out slots, or a group and slots,    the state keeps the maximum value (specification
reach one state in one frame                    2.4), whatever the order and distance of the items
A group and a slot on one token word at any     as above; the pipeline bypass takes every
issue distance                                  pending write into account
AXI write to the network or fan-out window      refused with SLVERR, no effect
while running
AXI read of the backpointer record that the     returns the record as it stood at one instant
decoder is writing                              between the address handshake and the data
                                                handshake, never a mix of old and new
AXI write of BEAM, PRUNE or START_LIST while    refused with SLVERR, no effect
running
START and the first beat                        the first beat accepted after START is beat 0 of
                                                frame 0
STOP during a frame's load or update            that frame completes and sends its word end
STOP written while the first beat of a frame    the order is free: that frame is either decoded
is accepted (between the write's address        in full or not at all
handshake and its response)
A write and a read offered in one cycle         the write is served first
``rst_n`` alone, in mid-utterance               specification 3.4; the next access to a ``clk``
                                                register completes in the first cycle after the
                                                clock domain leaves reset
``aresetn`` alone, in mid-utterance             the decoder is unaffected; an AXI access in the
                                                first ``aclk`` cycle after release completes
                                                normally
A frame end and a write of 1 to                 ``IRQ_STATUS.frame`` stays set (release 1.1)
``IRQ_STATUS`` bit 1 in one ``aclk`` cycle
A frame end and ``rst_n``                       a frame end in the last ``clk`` cycle before the
                                                reset sets ``IRQ_STATUS.frame``; the frame that
                                                the reset cuts does not (release 1.1,
                                                specification 8.3)
==============================================  ====================================================
