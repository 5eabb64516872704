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
