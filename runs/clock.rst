.. ======================================================================
.. clock.rst: clock tree structure, balancing and repair after diodes
.. ======================================================================

###################################################################
Clock tree structure, balanced branches and repair after the diodes
###################################################################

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

5. The tree as a designed structure
===================================

5.1 Cause
---------

The committed clock stage was read on the base outline's tree of the
whole run signoff-4 (its ``4_cts.odb``, six threads) with the project's
clock report and a scratch script that walks both trees from their
pins. The clk tree held 1,485 clkbuf_16 and aclk 12, with 275
inverters (215 of them the tree builder's dummy loads) and 237 delay
cells, 44,513 um2 in all. The tree builder built a tree of its own for
every gated net, so each of the 256 row gates of five registers had a
root and leaf buffers of the largest size, and its latency balancing
put chains of clkbuf_16 in front of whole branches. The clock-pin
slew at tt was 302 ps at aclk registers and 225 ps at SRAM clock pins:

- aclk has 95 registers spread over 1.7 mm. The tree builder clusters
  only the sinks of large nets, so they hung straight on its last tree
  level, on leaf nets up to 1.25 mm long.
- The SRAM clock pins were sinks of the gate tree. u_senone0 ``clk0``
  shared a clkbuf_16 with a pin 421 um away, and that buffer hung on a
  net spanning 471 by 898 um.
- The clkbuf_16 at the clk pin drove 1.27 mm of wire to the root
  unbroken (0.31 ns of slew at tt at the root).

5.2 Structure
-------------

The clock stage now builds the trees as listed below. Sizes are chosen
by what a buffer drives, not left to the tree builder.

=================  ================================  ======================================
Level              Cell                              Placement and rule
=================  ================================  ======================================
pin buffer         clkbuf_16                         5 um inside the pin
trunk              clkbuf_16                         every 400 um at most, pin to root
root               clkbuf_16                         tree builder, centre of the sinks
tree levels        clkbuf_16 or clkbuf_8             clkbuf_16 only on nets over 300 um or
                                                     over 12 loads
leaf               clkbuf_8 or clkbuf_4              12 registers within 45 um (tree
                                                     builder); any sink further than 100 um
                                                     from its driver is regrouped within
                                                     40 um, on the same level
row gate           sdlclkp_4                         up to 12 registers within 80 um, no
                                                     tree below it
SRAM clock pin     clkbuf_4                          one for each pin, beside its macro,
                                                     fed from the parent of the nearest
                                                     register leaf
balance            clkdlybuf4s50/25/15_1, clkbuf_1   at the input of each early gate, SRAM
                                                     leaf and register leaf
aclk match         clkdlybuf4s50/25/15_1             at the aclk pin
=================  ================================  ======================================

Every clock gate, SRAM leaf and leaf buffer of ungated registers is a
balance point with the mean arrival of its sinks at the slow corner.
The target is the arrival that nine points in ten reach, and a point
more than 0.08 ns earlier takes a delay cell sized to its gap, in up
to four passes. Dummy loads are not used. The tree builder's latency
balancing cannot be switched off in this OpenROAD release
(``-delay_buffer_derate 0`` left all 70 of its delay buffers), so its
delay buffers are kept and sized by the rule above.

5.3 Trials
----------

Each trial ran the clock stage of its own folder at three threads on
signoff-4's ``4_place.odb``. The tree-stage figures below are those of
the project's clock report and of the scratch script, with placement
parasitics.

============  ===========================================  ===============================================
Run           Change                                       Result
============  ===========================================  ===============================================
base-cts-12   row gates without a tree, SRAM pins off the  216 clkbuf_16; spread 0.93 ns; aclk 285 ps and
              tree with own leaves, clusters 12 / 45 um    SRAM 254 ps at tt (a clkbuf_1 delay cell drove
                                                           the pin across the keep-out)
base-cts-13   trunk repeaters, regrouped leaves, delay     aclk 85 ps, SRAM 90 ps; clk registers 171 ps
              cells ahead of SRAM leaves, clusters 20 /    (clkbuf_8 leaves of 20); 70 clkbuf_16 delay
              60 um, ``-delay_buffer_derate 0``            buffers left all the same
base-cts-14   delay and last-level buffers sized to        9 clkbuf_16; a clkbuf_8 drove 24 loads over
              clkbuf_8, far groups beside the leaf         590 um, clk registers 321 ps
base-cts-15   split nets between levels too                clk registers 169 ps, spread 0.82 ns
base-cts-16   size by span and load; row gates within      all slews within 150 ps; spread 0.67 ns, from
              80 um only                                   the register leaves (5.03 to 5.70 ns)
base-cts-17   register leaves as balance points            spread 0.45 ns, 1,029 delay cells
base-cts-18   clock wire estimate on met3 and met4         see 5.5
============  ===========================================  ===============================================

base-groute-17 ran the global-route stage on base-cts-17 and was
stopped after its first global route, once the estimate of section 5.4
had been found, so that base-cts-18 could take its place.

5.4 Where the spread grows
--------------------------

No repair cell lands on a clock net after the tree: the global-route
stage of base-cts-16 (base-groute-16) left the tree's cells as they
were, and its repair, hold and macro-input buffers all sit on data
nets. The growth comes from the wire estimate the tree is balanced on.
The placement estimate put every clock wire on met3, while the router
takes met3 for horizontal and met4 for vertical clock wires, and met4
has 31% less capacitance. The long vertical runs of the clk tree were
therefore estimated slower than routed, and those of aclk's shorter
tree less so:

============================  ==============  ==============  ==============
base-cts-16, slow corner      met3 estimate   met3 and met4   global route
============================  ==============  ==============  ==============
clk mean arrival              5.290 ns        4.748 ns        4.818 ns
aclk mean arrival             5.338 ns        5.041 ns        5.176 ns
clk - aclk                    -0.048 ns       -0.292 ns       -0.358 ns
clk spread                    0.669 ns        0.676 ns        0.756 ns
============================  ==============  ==============  ==============

On signoff-4 the clocks drifted apart the same way, from -0.595 ns at
the tree stage to -0.849 ns after global route, and its clk spread
grew from 0.981 to 1.006 ns. Its routed ``5_route.odb``, timed with the
extraction that its repair stage read, gave -0.742 ns and 0.953 ns, so
the global-route parasitics stand for the extracted ones within about
0.1 ns. The aclk slew there was 354 ps at tt and the SRAM clock-pin
slew 258 ps.

The estimate for clock nets now takes met3 and met4 by direction
(``flow/setup.tcl``), so the tree stage balances on the wires that the
router builds. This is a change to every stage's estimate of clock
nets. Data nets keep their met1 estimate.

Note that a global-route database read back later with
``read_guides`` gives broken parasitics in this OpenROAD release: on
1,123 of the 1,719 clock nets of signoff-4's ``5_groute.odb`` some pins
were cut off from the rest of the wire, which put the clk spread at
1.6 ns. The global-route figures here come from the stage's own
session, or from a new global route of the saved database.

5.5 Before and after
--------------------

The tree of signoff-4 is compared below with base-cts-18 and its
global-route stage base-groute-18, which ran the committed
``flow/groute.tcl`` at three threads. Tree figures count every buffer,
delay cell and inverter on the clock nets from the pins to the sinks,
clock gates apart. Clock power is the "Clock" group of
``report_power`` at tt with the tool's default activities. Slews are
the largest at any sink at tt, and port registers are the registers
on port paths, given by their largest distance from the mean arrival.
The tree-stage figures of signoff-4 use the met3 estimate of its flow.
Those after global route use the global-route parasitics of the
stage's session, and for signoff-4 those of a new global route of its
saved ``5_groute.odb``.

============================  ==================  ==================
Tree stage                    signoff-4 (base)    base-cts-18
============================  ==================  ==================
clkbuf_16                     1,497               116
clkbuf_8                      11                  755
clkbuf_4                      276                 322
clkbuf_1                      128                 643
clkdlybuf4s*                  109                 366
inverters                     275                 0
tree area                     44,513 um2          21,788 um2
clock gates, _1 / _4          336 / 0             80 / 256
clock power at tt             19.3 mW             17.8 mW
slew at tt, clk registers     133 ps              143 ps
slew at tt, aclk registers    302 ps (55 over)    103 ps
slew at tt, SRAM clock pins   225 ps (13 over)    89 ps
port registers, clk / aclk    0.197 / 0.209 ns    0.269 / 0.058 ns
clk spread, slow / fast       0.981 / 0.352 ns    0.488 / 0.183 ns
clk - aclk, slow              -0.595 ns           -0.034 ns
setup, hold after repair      +0.965, +0.039 ns   +1.052, +0.035 ns
cell area                     409,859 um2         386,975 um2
============================  ==================  ==================

============================  ==================  ==================
After global route            signoff-4 (base)    base-groute-18
============================  ==================  ==================
clk spread, slow / fast       1.006 / 0.360 ns    0.475 / 0.170 ns
clk - aclk, slow              -0.849 ns           -0.105 ns
slew at tt, clk/aclk/SRAM     131 / 245 / 231 ps  144 / 102 / 92 ps
port registers, clk / aclk    0.250 / 0.143 ns    0.242 / 0.081 ns
clock power at tt             19.0 mW             18.4 mW
setup, hold (stage report)    +0.185, +0.051 ns   +0.812, +0.050 ns
cell area, utilization        417,091 um2, 41.6%  393,505 um2, 39.3%
============================  ==================  ==================

The stage logs of base-cts-18 and base-groute-18:

.. code-block:: text

   cts        256 clock gates drive their registers without a tree
   cts        tree buffers by size: sky130_fd_sc_hd__clkbuf_8 755 sky130_fd_sc_hd__clkbuf_16 106
   cts        clk trunk: 2 repeaters over 821 um
   cts        aclk trunk: 2 repeaters over 931 um
   cts        leaf buffers added: 302, leaf drivers moved: 78
   cts        balance pass 0: 794 points from 3.688 to 5.137 ns, target 4.859 ns, 642 delay cells
   cts        balance pass 1: 794 points from 4.512 to 5.137 ns, target 4.859 ns, 327 delay cells
   cts        balance pass 2: 794 points from 4.708 to 5.137 ns, target 4.859 ns, 36 delay cells
   cts        mean arrival clk 4.880 ns  aclk 4.832 ns  after 4 delay stages
   cts func   slow setup wns    1.052 ns  tns      0.000 ns
   cts func   fast hold  wns    0.035 ns  tns      0.000 ns
   groute func cell area     393505 um2  placeable    1002550 um2  utilization  39.3 %
   groute func slow setup wns    0.812 ns  tns      0.000 ns
   groute func fast hold  wns    0.050 ns  tns      0.000 ns
   groute shift slow setup wns    1.255 ns  tns      0.000 ns
   groute shift fast hold  wns    0.050 ns  tns      0.000 ns

The tree is half its former area and the clock-pin slew is within
150 ps at tt at every sink, after global route too. Of the 1,005
balance cells, 310 sit at clock gates, 330 at register leaves, 5 at
SRAM leaves and 360 behind another one. They take 6,040 um2, and the
clock power falls by 8% only. At the slow corner 2,283 register clock
pins still exceed 150 ps, which no limit asks for.

5.6 Clock gating in the RTL
---------------------------

With its registers on the gate's own output, a row gate now costs
3.75 um2 for the larger gate cell and one balance cell or more at its
input (3.75 to 10.0 um2 each), against three clkbuf_16 (75 um2) in
signoff-4. Coarser gating
of the best-bin array would need an enable on each of its 1,280
registers, as sedfxtp_1 in place of sdfxtp_1 (10.0 um2 more each,
12,800 um2), to save the 256 gates (5,770 um2) and their balance cells,
so it is not recommended. The RTL is unchanged.

5.7 Not checked
---------------

None of the new trees has been routed in detail or judged by the
sign-off command, so the spread and slew after extraction are not
known. The base outline alone was run; the shorter outline starts from
the same scan netlist and takes the same clock stage. The changed
clock estimate also applies to the global-route and later stages'
placement estimates of clock nets, which were not rerun beyond
base-groute-18. Scan shift was not simulated on the new trees.

6. Spread after extraction
==========================

6.1 Cause
---------

The project's clock report gave a ``clk`` spread of 0.643 ns on the
base outline's routed database of signoff-5 and 0.619 ns on the shorter
outline's final database of signoff-6, both on extracted wires at the
slow corner, against 0.456 and 0.512 ns for the same cells on the
flow's placement estimate. No repair or hold cell sits on a clock net:
the tree's cell count is the same at the tree stage and after global
route. Three causes were found by timing the same cells on both
parasitics.

- One tree net, ``clknet_3_4_0_clk``, runs 1.65 mm from a clkbuf_16 at
  (800, 1780) um to leaf buffers near y = 190 um, and the router put
  490 um of it on met2 (459 um in the base outline). Its wire delay is
  0.230 ns extracted against 0.047 ns estimated, and the slower input
  slew (0.47 ns against 0.27 ns at tt) costs the next cell another
  0.10 ns. The 948 to 958 sinks below it arrive 0.19 to 0.46 ns late.
  The latest sink of the shorter outline,
  ``u_fanout_unit.g_exit[4].score_q[50]_reg``, is at 5.444 ns
  extracted against 5.008 ns estimated.
- The global-route stage's repair moved tree cells to make room for its
  buffers, and the incremental global route put their nets partly on
  met2: 3,422 um on the inner tree nets (those that drive buffers or
  gates) of signoff-5's base guides, against 351 um in a new global
  route of the same database. Each of the 14 such nets with more than
  20 um of met2 had a moved load, and each adds up to 0.07 ns once
  extracted.
- Other long inner nets add 0.01 to 0.05 ns a buffer, 0.03 to 0.27 ns a
  path. Extracted clock wires carry about 0.20 fF/um in both directions
  at the slow corner, against 0.233 (met3) and 0.161 (met4) in the
  estimate. Leaf nets are routed on met1 and met2 (92 mm) but differ by
  0.015 ns at most.

The base tree stage was already at 0.525 ns. 31 of its 38 late balance
points hang on four inner nets of the register tree that also feed
SRAM leaves 470 to 744 um away (0.32 to 0.39 ns of slew at tt). The
tree builder had put one of its buffers between 12 row gates and part
of their registers, which then arrived 0.23 to 0.27 ns after the gate's
other registers, while the balance step works on the gate's mean. And
with the target at the arrival that nine points in ten reach, register
leaves stayed up to 0.18 ns above it. SRAM clock pins and the gate
cells themselves were not a cause.

6.2 Changes
-----------

Commit 5fbc2df keeps the tree cells FIRM through the global-route
stage's repair. Commit 62916ed takes the tree builder's buffers out
from under the row gates, gives every ``clk`` load further than 400 um
from its tree buffer a clkbuf_16 beside that buffer, fed from its
input so that the depth stays the same, with one more at most every
800 um on the way, and sets the balance target at the arrival that 49
points in 50 reach. The trunks and ``aclk`` are left as built: on
``aclk`` such a repeater made its far leaf 0.3 ns late. A correction
of the clock wire capacitance in the estimate was tried (base-tree-1)
and not kept: the tree builder then built other delay chains, and the
tree-stage spread was 0.607 ns.

6.3 Results
-----------

The table compares signoff-5's base databases with base-tree-3, the
clock and global-route stages of the two commits run on a copy of
signoff-5's base placement at four threads, outside make. The
global-route spread of signoff-5 is that of a new global route of its
database.

============================================  ==================  ==================
Figure                                        signoff-5           base-tree-3
============================================  ==================  ==================
Tree stage, clk spread slow / fast            0.525 / n/a ns      0.216 / 0.117 ns
Tree stage, clk minus aclk mean, slow         -0.069 ns           -0.157 ns
Tree buffers and delay cells                  2,092, 21,169 um2   2,232, 22,166 um2
Tree stage, setup / hold after its repair     +0.336 / +0.038 ns  +0.329 / +0.032 ns
Global route, clk spread, slow                0.543 ns            0.334 ns
Global route, clk minus aclk mean, slow       -0.046 ns           -0.168 ns
Global route, worst sink slew at tt           159 ps (26 sinks)   155 ps (18 sinks)
Global route, setup / hold, func              +0.776 / +0.052 ns  +0.269 / +0.050 ns
Global route, setup / hold, shift             +1.508 / +0.052 ns  +1.522 / +0.050 ns
Met2 on inner clock nets, global route        3,422 um            1,069 um
============================================  ==================  ==================

Setup at global route fell to +0.269 ns. The new worst path starts at
the falling edge of ``u_backptr``'s clk1 and runs through 12 wire
buffers to ``backptr_data3[2]_reg``: the SRAM's clock now arrives at
the balance target and no longer early. The clock pins over 150 ps at
tt sit on nine-register row gates (``g_bin``, sdlclkp_4), as before the
change. The same capacitance-corrected estimate that reproduced the
extraction of signoff-5's base routed database within 0.02 ns (0.62
against 0.643 ns), and missed the shorter outline's by 0.16 ns because
of its met2 net, gives 0.302 ns on base-tree-3's global route, and
about 0.056 ns of the 0.10 ns that the spread grew from global route to
extraction came from the met2 nets that the FIRM cells remove, so a
spread of 0.35 to 0.43 ns is expected once routed. Some met2 remains on
``clock_far_net_5`` (496 um) and ``clk_pin_net`` (172 um), since the
global router does not hold every clock net to met3 and met4.

6.4 Not checked
---------------

base-tree-3 was not routed in detail or extracted, the shorter outline
was not run, and scan shift was not simulated on the new tree. The full
run signoff-8 takes both changes through every stage.
