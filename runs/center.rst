.. ======================================================================
.. center.rst: floorplan with the strip between the macro columns
.. ======================================================================

####################################
Strip between the macro columns
####################################

1. Cause
========

With the strip along the west edge, every wire between the lanes and
the east macro column crossed a band of the west column, and global
routing overflowed there at every die size tried: 10,257 overflows at
1,658 x 2,437 um (short-groute-2), 1,484 at 20.7% utilization
(short-groute-4) and 647 at 22.8% after the clock tree (base-groute-2,
section 3 of the base outline's record). Utilization stayed near 20%
against the specification's 43%, because the die had been grown to cut
that overflow.

The floorplan was redrawn so that the strip stands between the two
macro columns. Each lane still reads macros in both columns, but every
wire now runs through half a band only, and no band carries the other
column's traffic. The west column is mirrored, so that the port 0
address pins of every macro face the strip. The bands keep a few rows
of cells in their middle for the pin buffers and the capture registers,
and are otherwise routing channels that belong to the macros'
keep-outs. A corridor along the west edge carries the west pins' wires
to the bands. The die shrank from 1,728 x 2,592 um to 1,602 x 2,402 um.

2. short-place-5, short-cts-5 and short-groute-5
================================================

The shorter outline was placed first, with bands of 48, 56, 38 and
48 um and two or three rows in each.

.. code-block:: text

   place func cell area     354775 um2  placeable     875077 um2  utilization  40.5 %
   place func slow setup wns    0.726 ns  tns      0.000 ns
   place func fast hold  wns    0.106 ns  tns      0.000 ns

   cts        mean arrival clk 4.452 ns  aclk 4.798 ns  after 3 delay stages
   cts func   cell area     408399 um2  placeable     875077 um2  utilization  46.7 %
   cts func   slow setup wns    0.224 ns  tns      0.000 ns
   cts func   fast hold  wns    0.040 ns  tns      0.000 ns

The placed wire length fell from 2.42 m to 2.21 m. Global routing, with
the clock nets, left 41 overflows, against 647 for the west strip:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    389806     118675    30.44%       0
   met2    356094     153430    43.09%      29
   met3    286102      55300    19.33%       3
   met4    191114      68952    36.08%       9

   groute func before repair slow setup wns   -0.927 ns  tns     -7.917 ns

All of them lie in band 3, the narrowest at 38 um: at its west end,
where the AXI wires from the west pins enter it, and at the port 1 data
pins of ``u_backptr``. The north channel, which serves only the
write-only port 0 of ``u_token2`` and ``u_token3``, had 50 um. Band 3
was widened by 20 um in both outlines, taken from the north channel.

The run stopped in the repair after global route, because the
incremental route refused to finish with overflow left (GRT-0232). The
flow's incremental routes now allow it, and the stage still fails at
its end if overflow remains. The detailed placement after the clock
tree had also failed once (DPL-0036) on a cell at the crowded west end
of band 3's two rows, so legalisation may now move a cell up to 600 um
along a band and 300 um across.

.. image:: pictures/short-place-5.png
   :width: 400

Nothing here was checked by the sign-off tool.

3. base-place-3 to base-groute-3: rows in the bands
===================================================

Both outlines keep the same routing height in each band, and the base
outline's extra 49 um of height went into band rows (six a band, five in
band 3), with 16 um of rows in the west corridor beside the west pins.
Utilization after the clock tree came to 42.6%:

.. code-block:: text

   place func cell area     351109 um2  placeable     955032 um2  utilization  36.8 %
   place func slow setup wns    1.710 ns  tns      0.000 ns
   cts func   cell area     406796 um2  placeable     955032 um2  utilization  42.6 %
   cts func   slow setup wns    0.719 ns  tns      0.000 ns
   cts func   fast hold  wns    0.047 ns  tns      0.000 ns

Global routing left 1,907 overflows, most of them over the west
column's macros between rows 2 and 4:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    407000     123355    30.31%     352
   met2    375686     172390    45.89%    1194
   met3    299552      50584    16.89%      70
   met4    201902      64283    31.84%     291

The placer had spread logic along the six rows of every band and into
the corridor, and the wires between cells in different bands could only
cross the macros, which block met1 to met4. Soft blockages now cover the
band rows outside the strip and the corridor's rows, so that global
placement keeps logic out of them and only the legaliser puts repair and
port buffers there. The rows still count as placeable area.

4. base-place-4 to base-groute-4: soft blockages in the bands
=============================================================

With the soft blockages, the base outline placed, took its clock tree
and global-routed without overflow. The clock tree had ``clk`` and
``aclk`` within 25 ps of each other in mean arrival at the slow corner:

.. code-block:: text

   place func cell area     355148 um2  placeable     955032 um2  utilization  37.2 %
   place func slow setup wns    0.589 ns  tns      0.000 ns
   place func fast hold  wns    0.107 ns  tns      0.000 ns

   cts        mean arrival clk 4.438 ns  aclk 4.413 ns  after 3 delay stages
   cts func   cell area     402262 um2  placeable     955032 um2  utilization  42.1 %
   cts func   slow setup wns    0.186 ns  tns      0.000 ns
   cts func   fast hold  wns    0.039 ns  tns      0.000 ns
   cts shift  slow setup wns    0.558 ns  tns      0.000 ns
   cts shift  fast hold  wns    0.050 ns  tns      0.000 ns

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    407297     116481    28.60%       0
   met2    375686     145627    38.76%       0
   met3    299552      44535    14.87%       0
   met4    201902      65807    32.59%       0

   groute func before repair slow setup wns   -0.504 ns  tns     -0.956 ns
   groute shift slow setup wns    0.501 ns  tns      0.000 ns
   groute shift fast hold  wns    0.045 ns  tns      0.000 ns

The stage then spent over half an hour in the antenna repair on one
net, ``scan_en``, and was stopped. Both modes' SDCs hold ``scan_en``
constant, so neither ``buffer_ports`` nor ``repair_design`` had
buffered it, and its port drove 7,255 loads:

.. code-block:: text

   scan_en 7255
   net5643 112
   net4029 86

The same net made every ``repair_design`` slow, since the timer reduced
its parasitics again and again. The global-route stage now first splits
the net's loads into local groups of at most 32 behind a buf_8 at each
group's centre, level by level (256 and then 8 buffers), with a buf_8 at
the pin, and repairs slew and capacitance in shift mode as well, where
the nets that functional mode holds constant switch.

.. image:: pictures/base-cts-4.png
   :width: 400

The project's floorplan check passes on base-place-4 and fails on the
west-strip database of base-place-2, as it should:

.. code-block:: text

   PASS  utilization 37.2 % of 955032 um2
   PASS  macro rows, order and orientation
   ...
   FAIL  utilization 19.6 % of 1879175 um2
   FAIL  macro rows, order and orientation
           u_token0 (R0) turns its port 0 address to the west, away from the strip

5. base-groute-5 and short-place-6 to short-groute-6, commit acea0b7
====================================================================

With the scan enable tree, the base outline's global route stage ran in
12 minutes and both outlines routed without overflow. The base outline
kept its placement and clock tree from section 4; the floorplan script
differs from the one that placed it only in two values of the shorter
outline.

.. code-block:: text

   groute     scan_en level 0: 256 buffers
   groute     scan_en level 1: 8 buffers
   groute func before repair slow setup wns   -0.685 ns  tns     -1.804 ns
   groute func before repair fast hold  wns   -0.004 ns  tns     -0.004 ns
   groute func cell area     426822 um2  placeable     955032 um2  utilization  44.7 %
   groute func slow setup wns    0.494 ns  tns      0.000 ns
   groute func fast hold  wns    0.053 ns  tns      0.000 ns
   groute shift slow setup wns    0.494 ns  tns      0.000 ns
   groute shift fast hold  wns    0.053 ns  tns      0.000 ns

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    408008     121384    29.75%       0
   met2    375686     147074    39.15%       0
   met3    299552      46227    15.43%       0
   met4    201902      65942    32.66%       0

The antenna repair found 921 violations and left 48 after five rounds
(GRT-0243 on nets that already hold diodes). Its diodes, with the
shift-mode repair, raised the utilization from 42.7% to 44.7%, above
the 43% that the specification asks. The clock tree's own buffers are
the other large share (1,680 clkbuf_16 in short-cts-5, three for each
clock gate even where a gate drives five flops).

The shorter outline, placed again with the soft blockages:

.. code-block:: text

   place func cell area     352932 um2  placeable     897586 um2  utilization  39.3 %
   place func slow setup wns   -0.274 ns  tns     -0.309 ns
   cts        mean arrival clk 4.369 ns  aclk 4.297 ns  after 3 delay stages
   cts func   slow setup wns    0.287 ns  tns      0.000 ns
   cts func   fast hold  wns    0.030 ns  tns      0.000 ns
   groute func cell area     426243 um2  placeable     897586 um2  utilization  47.5 %
   groute func slow setup wns   -0.007 ns  tns     -0.007 ns
   groute func fast hold  wns    0.055 ns  tns      0.000 ns
   groute shift slow setup wns    1.041 ns  tns      0.000 ns

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    388668     118612    30.52%       0
   met2    354652     144402    40.72%       0
   met3    285561      49602    17.37%       0
   met4    190332      65621    34.48%       0

The shorter outline is at 47.5% against its limit of 48%, and one path
misses by 7 ps after global route. Its antenna repair left 50
violations.

The project's kept-pin comparison passes on the two global-route
databases:

.. code-block:: text

   edge       base  short   kept differ  rule
   west        178    178    178      0  same layer, position and size
   south        23     23     23      0  same layer, position and size
   east          0      0      0      0  same layer, position and size
   north         0      0      0      0  moves with the edge, same x and order
   supply       78     78     78      0  boxes on the west, south and east edges
   ports       203    203    203      0  same set of ports
   kept pins: PASS

.. image:: pictures/base-groute-5.png
   :width: 400

6. base-route-5: detailed route on met1 to met4, stopped
========================================================

The detailed router (64 iterations at most, six threads) worked through
the global route of base-groute-5. After three iterations, 35 minutes,
15,987 violations were left, most of them met1 shorts:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28443.
   [INFO DRT-0199]   Number of violations = 16851.
   [INFO DRT-0199]   Number of violations = 15987.
   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing         17      0      2      0      0      0
   Metal Spacing        0   2948      0    331     22      1
   Short                0  11003      1   1572     57     30

   Total wire length on LAYER met1 = 910478 um.
   Total wire length on LAYER met2 = 1067999 um.
   Total wire length on LAYER met3 = 307183 um.
   Total wire length on LAYER met4 = 429012 um.

The global route had left 75% of met1 and 80% of met2 to signals, so a
third of the wire ran on met1 between the cell pins and rails of the
strip, while met3 carried 11%. The run was stopped, and the global route
now keeps back half of met1, 35% of met2 and 15% of met3 and met4
(base-groute-6). The shorter outline's detailed route of short-groute-6
was left running with the old settings for comparison.

7. base-groute-6 and short-route-6
==================================

With half of met1 and 35% of met2 held back (base-groute-6), global
routing of the base outline left 80 overflows, 68 of them on met4, and
-2.12 ns before repair. The run was stopped and the adjustments went
back to 0.25, 0.20, 0.10 and 0.10, because the shorter outline's
detailed route from those values, which had been left running,
converged in its fourth iteration:

.. code-block:: text

   Number of violations = 30071, 17935, 16759, 3253, 325, 44, 10, 2, 2, 0

The third iteration, at which base-route-5 had been stopped, is the
last before the router's rip-up of whole tiles, so the stop was too
early. The base outline's detailed route was started again from the
database of base-groute-5 (run base-route-7), whose global-route
script differs from that of commit a33188e only in comments.

After its first pass, the shorter outline's check found 127 antenna
violations. The flow repaired them with diodes and routed again, and
that second pass was still converging when this record was written
(4,260, 590 and 492 violations in its first three iterations).

8. short-route-6, end of the stage
==================================

The shorter outline's route stage ran for 91 minutes. Each antenna
round added diodes and routed again to no violation, and the antenna
checker's count fell from 127 to 54 and 30. The third round's diodes
could not be legalised, and the stage stopped without writing its
database:

.. code-block:: text

   [INFO GRT-0012] Found 30 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO DPL-0035]  ANTENNA_10021
   [ERROR DPL-0036] Detailed placement failed.
   route: 5451.677 s

The stage now writes a checkpoint after the first pass, makes two
rounds, and takes out again any diode that cannot be placed, so that a
round that fails loses only its own diodes. Both outlines' detailed
routes were started again with that script (runs base-route-7 and
short-route-7). The antenna violations that remain after two rounds
will stand as a miss of the sign-off tool's antenna check until the
nets that already hold diodes are repaired another way, for example by
jumpers to a higher layer.

9. Netlist checks on base-groute-5
==================================

The netlist written from the database of base-groute-5, with its clock
tree, scan enable tree and repair buffers, passes the project's scan
shift simulation and four-state reset simulation (Icarus, cell models
with unit delays on flops):

.. code-block:: text

   chain 0  clk      974 flops    129 bits compared      0 mismatches  measured length 974  PASS
   chain 7  aclk      95 flops   1008 bits compared      0 mismatches  measured length 95  PASS
   6919 flops in the netlist, 6919 on the chains, 1103 shift cycles simulated in 75 s
   SCAN SHIFT PASS
   checked 265 clk cycles from cycle 8 of reset: 0 unknown values
   ID read 56534401, response 00
   FOUR STATE PASS

The first attempt failed on its own input: the scan shift script
rejected a line that the chain trace had gained (the count of clock
gates whose test enable was checked), and it now reads that line. The
final netlist has not been simulated.

The sign-off tool's early run on the database of base-place-4 passes:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 36 s
   PASS  exceptions   3 of 3 items passed, 119 s
   PASS  constrained  19 of 19 items passed, 119 s
   PASS  sdc          21 of 21 items passed, 120 s
   figures: timed_endpoints=31894 exceptions=6 excepted_endpoints=2574 max_delays_ns=6

10. base-route-7: detailed route, commit 369b66b on base-groute-5
=================================================================

The base outline's detailed route, from the database of base-groute-5
with eight threads, converged in its ninth iteration, 46 minutes after
the start, and the stage wrote its checkpoint:

.. code-block:: text

   Number of violations = 28443, 16851, 15987, 2631, 211, 16, 1, 1, 0
   Total wire length = 2713887 um.
   Total wire length on LAYER met1 = 877592 um.
   Total wire length on LAYER met2 = 1065659 um.
   Total wire length on LAYER met3 = 336929 um.
   Total wire length on LAYER met4 = 433705 um.
   Total number of vias = 329710.

The antenna checker then found 147 violations, and the first repair
round was routing again (5,078, then 810 violations in its first two
iterations) when this record was written. Fill, extraction, the GDS and
the sign-off run follow that stage and had not run.

.. image:: pictures/base-route-7.png
   :width: 400

11. base-route-7 to the GDS
===========================

The route stage ended after two antenna rounds (147, then 49
violations) with no router marker and 29 nets still over the antenna
ratio. The finish stage placed fill, extracted each corner with its own
rules and streamed the GDS, which KLayout merged with every cell's
layout:

.. code-block:: text

   route      drc markers 0  antenna rounds 2
   route: 4240.034 s
   final func cell area     430015 um2  placeable     955032 um2  utilization  45.0 %
   final func slow setup wns   -0.091 ns  tns     -0.091 ns
   final func fast hold  wns    0.036 ns  tns      0.000 ns
   final shift slow setup wns    0.325 ns  tns      0.000 ns
   final shift fast hold  wns    0.036 ns  tns      0.000 ns
   [INFO] All LEF cells have matching GDS/OAS cells
   [INFO] No orphan cells in the final layout

These are the flow's own figures with its own extraction. One
functional path misses setup by 91 ps at the slow corner, the 29 nets
over the antenna ratio remain, and the utilization is 45.0% against
43%. The sign-off command has not run on this database, nor have the
project's scripts on the final netlist.
