.. ======================================================================
.. integration.rst: notes for chip integration
.. ======================================================================

#########################
Decoder integration notes
#########################

1. Block
========

The decoder ``vsd`` is delivered as one hard block in two outlines. The
base outline is a rectangle whose west side is about 1.5 times its
south side. The shorter outline is the same block with 2% of the die
height removed at the north edge, for the case in which the audio
front-end grows into that strip. Both outlines use the same netlist,
and every west and south pin sits at the same place in both. No pin is
placed on the north or east edge.

2. Clocks and resets
====================

``aclk`` must be ``clk`` divided by two, with every ``aclk`` rising edge
on a ``clk`` rising edge. The block times every path between the two
clocks as a synchronous path over the nearest edge pair (12.0 ns). The
skew between ``clk`` and ``aclk`` at the block pins must stay within
0.10 ns, which the constraints carry as clock-to-clock uncertainty on
top of the 0.36 ns setup uncertainty.

Each clock pin drives a clkbuf_16 beside it. Inside the block the
``aclk`` tree is delayed by clock delay buffers at its pin so that its
mean arrival at the registers matches that of ``clk``. The insertion
delay from the pin to the registers was about 4.4 ns for both clocks at
the slow corner in run base-cts-4, and the top's tree should be balanced
for it. The port budgets count from that mean arrival.

``rst_n`` and ``aresetn`` may be asserted asynchronously. Each is
released inside the block through its own two-stage synchroniser, so
both clocks must run while a reset is released. The effect of each
reset alone is given in the specification (section 3.4).

After ``rst_n`` or after a start, the decoder counts beats from 0. The
acoustic scorer must therefore begin a new frame, at its beat 0, before
the host writes the start bit.

3. Pins
=======

The west pins face the scorer and the chip interconnect, which both
arrive from the west. They are on met3, eight tracks (5.44 um) apart,
with four more tracks between groups. Each bus runs from bit 0 at the
south end. The table lists the groups from south to north, with the
distance of the first and last pin centre from the die's south edge.

==========  ====================================================================  =================
Group       Ports, in order                                                       y (um)
==========  ====================================================================  =================
score       ``score_valid``, ``score_ready``, ``score_data``                      850.34 - 1029.86
word end    ``word_end_valid``, ``word_end_ready``, ``word_end_data``             1038.02 - 1217.54
AXI write   ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``, ``axi_wdata``,      1225.70 - 1535.78
            ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``, ``axi_bresp``,
            ``axi_bvalid``, ``axi_bready``
AXI read    ``axi_araddr``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata``,      1543.94 - 1821.38
            ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
==========  ====================================================================  =================

The south pins are on met2, twenty tracks (9.2 um) apart, from west to
east: ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``irq``, ``scan_en``,
``test_mode``, ``scan_in[0:7]`` and ``scan_out[0:7]``, from x = 800.07 um
to x = 1002.47 um, under the strip between the macro columns.

4. Power
========

Signals use met1 to met4 only. met5 carries nothing but the block's
power straps, which are also its supply pins. The top's met5 grid must
continue them at the same pitch, width and offset:

=================  ==========  ===========================================
Item               Value       Notes
=================  ==========  ===========================================
Strap width        3.2 um
Strap pitch        180.0 um    one VPWR and one VGND strap each
VPWR offset        90.0 um     strap centre from the die's south edge
VGND offset        180.0 um    VPWR offset plus half the pitch
=================  ==========  ===========================================

Where no main strap crosses a band, the grid adds a short met5 strap of
the same width inside that band, so met5 is not purely at the fixed
pitch there. The SRAM supply rings are reached only by via4 from these
straps. The
static IR drop limit of 3% on each rail is shared between the levels,
because their drops add: the block's own drop is measured from its met5
straps, and the top must deliver the supply at those straps within the
rest of the chip's budget. The SRAM power is taken as 4 mW per macro,
an estimate, since the macros are not characterised.

5. Timing views
===============

The SRAM macros have typical-corner timing views only. Every figure
that rests on them is an estimate, and the constraints derate them by
10%. Their ``addr0``, ``addr1`` and ``wmask0`` pins carry a 0.04 ns
transition limit in their views that no standard cell meets. The block
holds them to the constraint's limit instead.
