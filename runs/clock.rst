.. ======================================================================
.. clock.rst: balanced gated branches, chain ends and repair after diodes
.. ======================================================================

#####################################################
Balanced gated branches and repair after the diodes
#####################################################

1. Cause
========

The first whole sign-off runs (signoff-1 and signoff-2 in the sign-off
runs' record) failed the skew at two port registers, the clock slew at
SRAM clock pins and 756 diode pins over the slew limit. The project's
clock report put the spread over all ``clk`` sinks at 1.3 ns. Reading
the arrival of every register on base-cts-4 showed where it comes from:

==============================  =======  ==========  ==========
Sinks at the slow corner         Count   Earliest    Latest
==============================  =======  ==========  ==========
ungated registers                3,992   4.40 ns     4.69 ns
registers behind clock gates     2,832   3.65 ns     4.96 ns
SRAM clock pins                     20   3.58 ns     4.72 ns
==============================  =======  ==========  ==========

Within one gate's registers the spread was under 0.03 ns, so the tree
builder balances each clock gate's pin and not the registers behind it.
The 256 gates of five registers each sat anywhere from 0.8 ns early to
0.4 ns late. A scan chain that begins or ends on such a register makes
it a port register, which is why two ports failed.

2. Changes
==========

Three changes to the flow were tried on the base outline in a scratch
folder at three threads, so their figures are close to, not equal to,
those of the six-thread flow.

- Clock stage. After the tree is built and the SDC is read again, the
  mean arrival of the ungated ``clk`` registers is the target. Each clock
  gate whose registers arrive more than 0.10 ns early, and each SRAM
  clock pin that does, takes a clock delay cell at its input, chosen by
  the gap (clkdlybuf4s50_1, s25_1, s15_1 or clkbuf_1). The stage
  measures again and repeats up to four times. Late gates stay as they
  are: taking the tree buffer in front of one out with
  ``remove_buffers`` sent the arrivals of the whole tree to 56 ns in a
  trial, and was dropped.
- Placement stage. A chain's first and last flip-flops must be ungated
  (and the last no synchroniser's first stage); otherwise they swap
  with the nearest flip-flop in the chain that is.
- Global-route stage. After the antenna diodes, design rules are
  repaired again with 20% margins, then setup and hold.

3. base-place-9, base-cts-9 and base-groute-9
=============================================

Placement was as before (37.2%, +0.589 ns setup, +0.099 ns hold), and
every chain now begins and ends on an ungated flip-flop. The clock
stage inserted 232, 62 and 6 delay cells in three passes:

.. code-block:: text

   cts        balance pass 0: target 5.207 ns, 232 delay cells
   cts        balance pass 1: target 5.207 ns, 62 delay cells
   cts        balance pass 2: target 5.207 ns, 6 delay cells
   cts        balance pass 3: target 5.207 ns, 0 delay cells
   cts        mean arrival clk 4.586 ns  aclk 4.413 ns  after 3 delay stages

The target is taken before the clock-pin buffer, so it is 0.6 ns above
the final figures. The project's clock report on the two clock-stage
databases:

==============================  ==================  ==================
Slow corner                     base-cts-4          base-cts-9
==============================  ==================  ==================
SRAM clock pins, spread         0.939 ns            0.297 ns
SRAM read capture, spread       0.261 ns            0.261 ns
all clk sinks, spread           1.315 ns            0.558 ns
all clk sinks at ff, spread     0.511 ns            0.227 ns
clk - aclk mean                 -0.033 ns           +0.118 ns
setup, hold after repair        +0.186, +0.039 ns   +0.186, +0.034 ns
cell area                       402,262 um2         401,830 um2
==============================  ==================  ==================

The 300 delay cells cost no area overall, since hold repair needed
fewer buffers. The remaining spread is the late gates (up to 4.96 ns),
0.06 ns over the flow's working limit of 0.5 ns.

Global route had no overflow. The repair after the diodes found 202
slew and 114 load misses and inserted 212 buffers, which left -0.088 ns
setup and -0.038 ns hold, because no timing repair followed it:

.. code-block:: text

   groute func cell area     429433 um2  placeable     955032 um2  utilization  45.0 %
   groute func slow setup wns   -0.088 ns  tns     -0.088 ns
   groute func fast hold  wns   -0.038 ns  tns     -0.038 ns

The stage now repairs setup and hold after it (section 4).

4. base-groute-10: timing repair after the second design-rule repair
====================================================================

The global-route stage ran again on base-cts-9 with setup and hold
repair after the second design-rule repair, and hold repair in shift
mode. Global routing had no overflow on any layer.

.. code-block:: text

   [INFO GRT-0015] Inserted 3870 diodes.   (then 1695, 947, 526 and 367)
   [INFO RSZ-0034] Found 202 slew violations.
   [INFO RSZ-0036] Found 114 capacitance violations.
   [INFO RSZ-0038] Inserted 212 buffers in 243 nets.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   groute func cell area     429736 um2  placeable     955032 um2  utilization  45.0 %
   groute func slow setup wns    0.673 ns  tns      0.000 ns
   groute func fast hold  wns    0.050 ns  tns      0.000 ns
   groute shift slow setup wns    0.512 ns  tns      0.000 ns
   groute shift fast hold  wns    0.050 ns  tns      0.000 ns

==========================  ==================  ==================
After global route          base-groute-5       base-groute-10
==========================  ==================  ==================
func setup, hold            +0.494, +0.053 ns   +0.673, +0.050 ns
shift setup, hold           +0.494, +0.053 ns   +0.512, +0.050 ns
overflow                    0                   0
antenna diodes              7,649               7,405
utilization                 44.7%               45.0%
==========================  ==================  ==================

These changes have not been routed yet. Utilization stays 2 points over
the base outline's 43%, so the diodes and the tree's buffers remain the
next area work.

.. image:: pictures/base-groute-10.png
   :width: 400
