.. ======================================================================
.. short.rst: placement and global route of the shorter outline
.. ======================================================================

#############################
Shorter outline, first trials
#############################

The shorter outline has the least room, so it was placed and globally
routed first. Each trial below changed the floorplan or the RTL from
what the one before it showed.

1. short-place-1: RTL paths
===========================

The first placement (die about 1,588 x 2,335 um, strip 330 um, gap
between the macro columns 60 um) used 32.2% of the placeable area. In
functional mode the slow corner missed by 4.39 ns. The failing paths
fell into five classes, all in the RTL:

.. code-block:: text

   -4.39  64  u_group_scanner.group_q -> g_lane[*].u_lane.candidate9     token bypass select
   -3.26   4  u_prune_merge.pass_block_q -> u_prune_merge.admit_total     pruning prefix count
   -0.96   5  u_prune_merge.walk_bin_q -> u_prune_merge.cut_bin_q        cut-bin walk
   -0.34   4  axi_rready -> u_mem_bridge.request_wdata                   AXI arbitration
   -0.24   2  u_fanout_unit.list_index_q -> u_fanout_unit.reserved_q     fan-out list index

The bypass path ran from the item's group through the 256-entry lookup
of the next-frame bitmap into the candidate mux of all four lanes, in
one stage. The fix (commit 36e4ecb) looks the bit up a stage earlier
and gives each lane its own registered select and next bit, splits the
pruning pass into three stages, reads each bin count a cycle ahead in
the cut-bin walk, takes the fan-out list ends from flops and keeps the
AXI handshakes away from the bridge's data registers. The bench still
passes, and the frame period is still 517 + F cycles. A placement of
the base outline with that RTL gave every one of these classes a
positive slack, the worst +2.9 ns.

2. short-groute-2: overflow over the macros
===========================================

With the die widened to 1,658 um and the gap at 130 um, global routing
left 10,257 overflows after 50 extra iterations:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    426309     189054    44.35%      3168
   met2    414731     250018    60.28%      6670
   met3    333024      67353    20.22%       275
   met4    225030      57433    25.52%       144

Most overflowing tiles had a capacity of 0: wires between the strip and
the east macro column crossed the SRAMs, which block met1 to met4, or
crowded the gap between the columns beside the strip's dense middle.
The congestion report lists them over rows 2 to 4 and in the gap. The
bands were made wider where the strip's wires to the east column pass
(bands 2 and 3 to 114 um), the strip widened to 400 um and a soft
blockage keeps logic out of the gap between the columns, so that it
carries only the vertical wires between the bands.

3. short-groute-3: overflow down, timing after detours
======================================================

With the die at 1,728 x 2,540 um, global routing left 775 overflows:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    506366     158308    31.26%      329
   met2    495262     211851    42.78%      314
   met3    397214      69703    17.55%      128
   met4    267840      47378    17.69%        4

The placed slack was -0.63 ns, and -7.07 ns after global route. The
worst paths after the route are wire delays of 4 ns on nets that the
router detoured (a lane's forward score, the bridge's window index to
the SRAM data capture). The flow repairs only slew and capacitance so
far, not timing, after placement or route.

The utilization fell to 20.5%, far from the 43% that the base outline
must reach. The larger die bought the lower overflow, so it is not the
answer. The next floorplan must place the logic that talks to the east
column nearer to it and keep the die at the size that 43% gives.

4. short-place-4: RTL timing changes placed
===========================================

The same floorplan with the RTL of commit 36e4ecb (flow of commit
0e9bb4f) placed with a positive slack in functional mode:

.. code-block:: text

   place func cell area     371661 um2  placeable    1795553 um2  utilization  20.7 %
   place func slow setup wns    0.136 ns  tns      0.000 ns
   place func fast hold  wns    0.096 ns  tns      0.000 ns

Global routing of this placement (short-groute-4) left 1,484
overflows, more than short-groute-3's 775 on the earlier netlist, and
-1.86 ns of setup slack:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    506179     166104    32.82%      486
   met2    495098     214215    43.27%      854
   met3    396854      65537    16.51%      114
   met4    267978      41951    15.65%       30

Most of it lies over u_net0 and u_backptr and in the west half of
band 2, beside the strip's crowded middle.

The static drop at placement, with 4 mW in each SRAM and the cells at
the tool's default activity, fed over every met5 strap, was 1.56 mV on
VPWR (0.09%) and 1.03 mV on VGND (0.06%). It is an estimate.

=================  ===============  ===============  ===============  ===============
Figure             short-place-1    short-groute-2   short-groute-3   short-place-4
=================  ===============  ===============  ===============  ===============
Die (um)           1,588 x 2,335    1,658 x 2,437    1,728 x 2,540    1,728 x 2,540
Utilization        32.2%            30.7%            20.5%            20.7%
Placed WNS (ns)    -4.39            +0.13            -0.63            +0.14
Routed WNS (ns)    not routed       -6.31            -7.07            -1.86
Overflow           not routed       10,257           775              1,484
=================  ===============  ===============  ===============  ===============

.. image:: pictures/short-place-4.png
   :width: 400

Nothing here was checked by the sign-off tool beyond the early run,
and no detailed routing was attempted.

5. short-capture-1 and short-capture-2: buffers at the SRAM outputs
===================================================================

In signoff-6 the shorter outline ended with 36 SRAM output pins over
their 27.56 fF, and a buffer that the repair stage put at such a pin
landed 33 to 235 um from it. On signoff-5's shorter-outline global
route (slow corner, global-route parasitics) 32 outputs were over. All
466 used SRAM outputs drive one sdfxtp_1 D pin each. The soft
blockages on the band rows keep global placement out of them, so every
capture register lands in the strip, 168 to 1,076 um from its pin
(median 346 um), and the repair then put 1,524 repeaters on these
outputs, three on the median output and up to nine. Band 3 has two
rows and takes the port 1 outputs of four macros, and its west rows
were 73% full, 252 of 261 repeaters there on SRAM outputs. The first
repeater landed up to 264 um from its pin, and 31 of the 32 pins over
were in band 3 (``u_net1`` dout1 18 times, ``u_backptr`` dout1 7,
``u_senone1`` dout1 5, ``u_fanout`` dout1 once); the last was
``u_token0`` dout1[5] in band 1. The base outline had two such pins at
global route (``u_token0`` dout1[8] at 55.9 fF, ``u_token1`` dout1[6]
at 29.6 fF).

short-capture-1 placed the capture registers at their pins: 409 fitted
within 80 um and 57 outputs took a buffer. Setup was -0.346 ns at
placement and -0.066 ns after the tree, the tree grew by 288 buffers,
and the registers' clock, scan and scan-enable wires crowded the bands,
so the global-route stage stopped with overflow at ``u_token1``'s dense
dout1 pins. It was dropped.

Commit c749c23 (short-capture-2) instead gives each SRAM output of the
shorter outline a buf_4 on the free band-row sites nearest its pin,
fixed before global placement. All 466 found room within 50.5 um of
their pins, and the repair added no repeater to an SRAM output. The
base outline keeps the placer's result, since its placement orders the
scan chains that both outlines share. The table gives the shorter
outline's figures from the stages' own logs, signoff-5's run against
short-capture-2.

============================================  ==================  ==================
Figure                                        signoff-5           short-capture-2
============================================  ==================  ==================
SRAM outputs over 27.56 fF, place / groute    55 / 32             0 / 0
Worst SRAM read setup slack, global route     +1.821 ns           +3.580 ns
Buffers on SRAM outputs                       1,524               466
Band 3 west rows filled                       73%                 28%
Setup after place / tree / global route       +0.398 / +0.387 /   +0.654 / +0.187 /
                                              +0.753 ns           +0.837 ns
Hold after place / tree / global route        +0.093 / +0.021 /   +0.093 / +0.046 /
                                              +0.050 ns           +0.050 ns
Shift mode at global route, setup / hold      +0.743 / +0.050 ns  +1.267 / +0.050 ns
Global-route overflow                         0                   0
Utilization at global route                   43.5%               42.5%
SRAM input buffers over 50 um from their pin  212                 188
============================================  ==================  ==================

The committed code was tidied after short-capture-2 and places the same
466 buffers at the same places, which was compared but not run through
the stages again. Nothing here was routed in detail; the full run
signoff-8 takes it through every stage.
