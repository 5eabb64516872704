.. ======================================================================
.. release-1.2.rst: bridge, reset and stall mends laid out anew
.. ======================================================================

########################################
Release 1.2: mends laid out in full
########################################

1. Change
=========

Release 1.2 puts release 1.1's frame interrupt into the RTL and mends
four faults of release 1.1 and one of its constraints (specification,
section 9; review record, DR-25 to DR-29). The RTL change touches the
bridge, the AXI slave and the frame sequencer, and reaches registers
throughout the bridge, so the design was laid out anew from its
netlist rather than by an ECO on the released databases. The ECO of
release 1.1 no longer runs in make or CI.

2. Tests before and after
=========================

Each RTL mend has a test that failed on release 1.1's RTL (the patched
sources of commit 04e3a4b) and passes on commit 8896264. The lines
below are the failing output of the tests on the unmended RTL.

.. code-block:: text

   control     ERROR: frame 2 not loaded 1040 cycles after the word end of frame 0 was taken
   reset_bus   ERROR: read 0x1d30: 0x00ff00f0 OKAY, expected 0x00000000 OKAY
   reset_bus   ERROR: score_ready high after a START cut by aresetn before its handshake
   frame_irq   ERROR: irq 1 at the handshake edge of a write of 0x1 to 0x0024, expected 0 until the next
   reset_core  ERROR: BEAM write, rst_n 13 ns after its choice: response at 24 ns, in the reset (to 108 ns)
   reset_core  ERROR: STATUS read, rst_n 19 ns after its choice: response at 24 ns, in the reset
   reset-split aresetn case: STATUS read 00000001 OKAY, expected 00000000 OKAY
   reset-split rst_n case: STATUS read answered at 4758.0 ns, before the clk domain left reset at 4830.0 ns

The reset_core sweep asserts ``rst_n`` in 3 ns steps over one access.
On the unmended RTL the offsets from 13 to 22 ns failed. On the mended
RTL the response comes 48 ns after the choice and every offset passes.
The reset split check is a project script (``make reset-split``),
because it forces a reset onto part of the bridge's request inside the
design, which the sign-off bench may not do. On the mended RTL the
bench's 15 runs, coverage (99.1% of lines, 97.8% of branches) and
mutants (93.3%, control 100%, the two survivors of release 1.0) pass.

3. Run signoff-19
=================

Run signoff-19 was one ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``
from an empty build folder in a new checkout of c2f43ee, a commit
outside ``main`` whose RTL, constraints, flow scripts, sign-off
configurations and views equal those of commit dde370c. Its judges
would have failed the ``rebuilt`` check against release 1.0's views,
so the run was stopped once both layouts were finished. The hand-off
views were written, committed as cd6cb0d, and ``make signoff`` was run
again at cd6cb0d on the same build folder. Every stage's content stamp
matched, so no stage ran again, and the judges, the project's scripts
and the kept-pin comparison ran at cd6cb0d.

The flow's own figures at each stage were as follows, in ns, slack at
the slow corner in functional mode and hold at the fast corner.

=====================  ===========  ===========  ===========  ===========
Stage                  Base setup   Base hold    Short setup  Short hold
=====================  ===========  ===========  ===========  ===========
Global route           +0.873       +0.050       +0.909       +0.051
Detailed route         +1.053       +0.048       +1.033       +0.043
Repair stage, end      +1.224       +0.048       +0.948       +0.049
=====================  ===========  ===========  ===========  ===========

Both detailed routes ended with no DRC marker after two antenna rounds.
The shorter outline's repair stage stopped once on a pin without an
access point (DRT-1231) and routed again, as the stage provides, and
ended with no slew, load, antenna, DRC or unrouted fault.

4. Verdicts
===========

The judges gave the following lines.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 438 s
           fail slew/func/tt_025C_1v80: 152.5 ps (at most 150), u_fanout_unit.g_exit[3].index_q[29]_reg/CLK; 12 of 6925 pins over
           fail slew/shift/tt_025C_1v80: 152.5 ps (at most 150), u_fanout_unit.g_exit[3].index_q[29]_reg/CLK; 12 of 6925 pins over
   SIGNOFF FAIL vsd (not signed off): 29 passed; failed: clocks; not applicable: frozen, levels, faults, record
   SIGNOFF PASS vsd_short: 31 passed; not applicable: levels, faults, record

The project's floorplan, scan-shift and four-state scripts and the
kept-pin comparison passed on both outlines. The project's clock script
passed on the shorter outline and failed on the base outline:

.. code-block:: text

   corner  clock     sinks               count      min     mean      max   spread   limit result
   slow    clk       all sinks            6846    4.900    5.109    5.403    0.503     0.5   FAIL

The figures of the judges are compared with release 1.0's signoff-12
in the table below.

==========================  ============  ============  ============  ============
Figure                      1.0 base      1.2 base      1.0 short     1.2 short
==========================  ============  ============  ============  ============
Setup, func, ss (ns)        +0.996        +1.225        +0.773        +0.946
Worst setup or recovery,    n/a           +0.683        n/a           +1.008
shift, ss (ns)
Hold, ff (ns)               +0.045        +0.048        +0.042        +0.050
Clock slew, tt (ps)         139.6         152.5         138.5         137.5
Power, workload (mW)        112.55        113.08        113.65        111.84
Cell area (um2)             380,163       381,789       379,569       377,252
Synthesized cells           32,657        32,533        32,657        32,533
Timed endpoints             31,894        39,188        31,901        39,197
Utilization (script)        43.2%         43.3%         43.9%         43.7%
==========================  ============  ============  ============  ============

The timed endpoints grew by about 7,300 because shift mode now times
the paths from ``scan_en`` and the functional inputs of every scan
flip-flop. The worst shift-mode figure is the 6.0 ns bound from the
reset pins, which shift mode reaches through the synchronisers' bypass.
The paths from ``scan_en`` kept +28.68 ns of setup and +0.414 ns of
hold on the flow's extraction (integration notes, section 10.1).

5. Cause of the misses
======================

Both misses lie in the base outline's clock tree. The leaf clkbuf_8 of
``u_fanout_unit.g_exit[3].entry_clk`` drives 12 flip-flops spread over
105 by 68 um, and its slew at the typical corner reaches 152.5 ps. The
tree's spread over all ``clk`` sinks at the slow corner is 0.503 ns, 3
ps over the flow's working limit. The shorter outline, placed from the
same scan netlist, meets both (137.5 ps and 0.466 ns). The flow had no
stage that reads clock pins against the sign-off command's limit at the
typical corner, since the repair stage leaves clock nets to the clock
tree, and the clock tree stage estimates its wires.

6. Run signoff-20: clock repair stage
=====================================

Commit ca7fd00 adds a stage between the repair stage and the finish
stage (``flow/clock_repair.tcl``). It extracts the routed database at
the typical corner in a session of its own, reads the slew at every CLK
pin, and gives each clock leaf whose pins read over 140 ps the next
clkbuf with at least twice the drive, in the free sites beside it in
its row, so that no other cell moves. The leaf's two nets lose their
wires and are routed again, and the stage fails on any router marker
or antenna left. A first try extracted in the routing session and the
router then stopped on the extracted wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(37.26, 1467.78) end=(40.48, 1467.85), layer met3 on net macro_input_net_2059187

so the extraction moved to a session of its own, as in the repair
stage. Run signoff-20 ran the stage on signoff-19's repaired databases,
then the finish stage, the GDS, the hand-off views and the judges. The
stage's lines were:

.. code-block:: text

   clock repair: clkbuf_3_1__f_u_fanout_unit.g_exit\[3\].entry_clk drives clock pins up to 0.1525 ns at tt
   clock repair: 12 clock pins over 0.140 ns at tt, 1 drivers
   clock repair: clkbuf_3_1__f_u_fanout_unit.g_exit\[3\].entry_clk resized to sky130_fd_sc_hd__clkbuf_16 at 797.64 103.36
   [INFO DRT-0199]   Number of violations = 0.
   clock repair: nets rewired 2

and in the shorter outline ``0 clock pins over 0.140 ns at tt``. The
shorter outline's final database, netlist and views came out equal to
signoff-19's. The base outline's timing models moved by no arc beyond
the command's tolerance, and were committed again (54c65de). The first
judge at 54c65de passed the clock check and failed only because the
pending list still held its row, which the command asks to be removed.
With the row removed (e25a241), both judges ran again:

.. code-block:: text

   SIGNOFF PASS vsd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS vsd_short: 31 passed; not applicable: levels, faults, record

The worst clock slew at the typical corner became 140.0 ps in the base
outline, at another leaf. The floorplan, scan-shift and four-state
scripts and the kept-pin comparison passed on both outlines. The
project's clock script still gives the base outline's ``clk`` spread
at 0.503 ns against 0.5 ns, since the latest and earliest sinks lie on
other leaves, and that row stays in the pending list. The base
outline's cell area rose by 11 um2 to 381,800 um2, and setup, hold,
power and IR drop were unchanged.

During the run a command started the base outline's floorplan and
power-grid stages at seven threads, which rewrote their databases and
stamps before it was stopped in the placement stage. Both stages were
run again at six threads, which gave back the stamps of signoff-19, and
the later stages' databases, which that command had not reached, were
kept with their dates renewed, so that make took them as up to date.

7. What was not run in signoff-19 and signoff-20
================================================

``make signoff`` from an empty build folder at a commit of ``main``
(the layouts ran at c2f43ee, whose stage inputs equal those of dde370c,
the clock repair stage at ca7fd00, and the judges at e25a241), and the
``--release`` runs. ``make handoff-check`` ran on signoff-19's views of
both outlines and passed; it was not repeated on the base outline's
views of signoff-20. Run signoff-21 (section 8) did all three.

8. Clock spread and run signoff-21
==================================

8.1 Cause
---------

The project's clock script gave signoff-20's base tree a ``clk``
spread of 0.503 ns over all sinks at the slow corner. A listing of
every sink's arrival on signoff-20's final database showed the late end
made of a few gated branches with a tree of their own below the gate,
and of row gates that drive eight registers:

.. code-block:: text

   5.403 u_prune_merge.g_bin[3].count_q[0]_reg/CLK    clkbuf_1_0__f_u_prune_merge.g_bin[3].bin_clk/X
   5.374 u_prune_merge.g_bin[18].count_q[0]_reg/CLK   clkbuf_1_1__f_u_prune_merge.g_bin[18].bin_clk/X
   5.373 u_prune_merge.g_cur[26].block_q[1]_reg/CLK   clkbuf_1_1__f_u_prune_merge.g_cur[26].block_clk/X
   5.337 u_prune_merge.g_cur[19].block_q[0]_reg/CLK   u_prune_merge.g_cur[19].u_gate.u_cell/GCLK
   4.900 u_token3.u_macro/clk1                        sram_clock_leaf_19/X

The clock tree stage balances each clock gate, SRAM leaf and register
leaf to the arrival that 49 points in 50 reach, and gave an early point
a delay cell, but left a late point as it was. The branches with a tree
below the gate carry one buffer level more than the others, so they
came 0.3 ns over the target at the clock tree stage and up to 0.47 ns
over it once routed.

8.2 Fix and trials
------------------

Commit 6b0864b moves a point that arrives more than the tolerance of
0.08 ns after the target one level up the tree: its input joins the
net that feeds its driver, and the next pass gives it a delay cell if
it then arrives early. A driver that the move leaves without a load is
removed. The passes rise from four to six. Trials base-cts-19 and
short-cts-7 ran the stage on signoff-20's placements in a folder of
their own at six threads, from a working tree that removed a driver
left without a load at once rather than after the pass. base-cts-19,
repeated at 6b0864b, gave the same lines. The base outline's balance
lines were:

.. code-block:: text

   cts        balance pass 0: 753 points from 3.180 to 5.230 ns, target 4.932 ns, 722 delay cells, 9 lifted
   cts        balance pass 1: 753 points from 4.003 to 5.012 ns, target 4.932 ns, 374 delay cells, 2 lifted
   cts        balance pass 2: 753 points from 4.560 to 5.188 ns, target 4.932 ns, 35 delay cells, 12 lifted
   cts        balance pass 3: 753 points from 4.852 to 5.054 ns, target 4.932 ns, 0 delay cells, 0 lifted

The table gives the project clock script's spread over all ``clk``
sinks at the slow corner, with placement parasitics after the clock
tree stage and global-route parasitics after the global-route stage, in
ns.

=====================  ============  ============  ============  ============
Stage                  Base before   Base after    Short before  Short after
=====================  ============  ============  ============  ============
Clock tree             0.435         0.265         0.465         0.324
Global route           0.418         0.263         n/a           n/a
=====================  ============  ============  ============  ============

The global-route row reads signoff-20's and signoff-21's databases.

Setup and hold after the clock tree stage were unchanged (+1.021 and
+0.041 ns in the base outline, +1.037 and +0.038 ns in the shorter
one), and the cell area fell by 170 and 106 um2.

8.3 Run signoff-21
------------------

Run signoff-21 was one ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``
from an empty build folder in a new checkout of commit 6b0864b on
``main``, with the clock repair stage in the flow. Synthesis gave the
netlist of signoff-19, the base outline's placement database was equal
to signoff-19's byte for byte, and the clock tree stages of both
outlines gave the balance lines of the trials. The flow's own figures
were as follows, in ns.

=====================  ===========  ===========  ===========  ===========
Stage                  Base setup   Base hold    Short setup  Short hold
=====================  ===========  ===========  ===========  ===========
Global route           +0.888       +0.051       +0.907       +0.051
Detailed route         +1.053       +0.048       +1.037       +0.043
Repair stage, end      +1.378       +0.048       +0.933       +0.040
=====================  ===========  ===========  ===========  ===========

Global route ended with no overflow, and both detailed routes with no
DRC marker after two antenna rounds. The shorter outline's repair stage
took a last round, which split two nets over their slew. The clock
repair stage changed nothing in the shorter outline and resized two
drivers in the base outline:

.. code-block:: text

   clock repair: clkbuf_3_1__f_u_fanout_unit.g_exit\[3\].entry_clk drives clock pins up to 0.1520 ns at tt
   clock repair: delaybuf_84_clk drives clock pins up to 0.3395 ns at tt
   clock repair: 22 clock pins over 0.140 ns at tt, 2 drivers

The first is the leaf that signoff-20 resized. The second is a tree
delay buffer, sized clkbuf_8 by the clock tree stage, onto whose net
the new balance step had moved ten clock gates and one buffer, spread
over 620 um. As clkbuf_16 it gives 209 ps at tt at their clock pins,
within the gates' Liberty limit. The sign-off command's clock slew
counts the 6,925 flip-flop clock pins, and its worst was 137.5 ps.

The judges at 6b0864b failed only the ``rebuilt`` check, because the
committed timing models were signoff-20's. The abstracts were equal.
The models of signoff-21 were committed (b164212), with the pending
list emptied, and ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` was
run again in the same checkout and build folder at b164212. Make found
every stage up to date by its content stamps, since no stage input
differs between the two commits, and ran the hand-off views, the
judges, the project's scripts and the kept-pin comparison:

.. code-block:: text

   SIGNOFF PASS vsd: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS vsd_short: 31 passed; not applicable: levels, faults, record
   clock tree: PASS on build/vsd/base/6_final.odb
   clock tree: PASS on build/vsd/short/6_final.odb
   kept pins: PASS

The floorplan, scan-shift and four-state scripts passed on both
outlines. The project's clock script gave:

.. code-block:: text

   slow    clk       all sinks            6846    4.862    5.104    5.357    0.496     0.5   PASS
   slow    clk       all sinks            6846    4.792    4.943    5.200    0.409     0.5   PASS

8.4 Figures before and after
----------------------------

The table compares the judges' figures of signoff-20 with those of
signoff-21.

==========================  ============  ============  ============  ============
Figure                      20 base       21 base       20 short      21 short
==========================  ============  ============  ============  ============
Setup, func, ss (ns)        +1.225        +1.377        +0.946        +0.931
Worst setup or recovery,    +0.683        +0.659        +1.008        +0.922
shift, ss (ns)
Hold, ff (ns)               +0.048        +0.036        +0.050        +0.040
Clock slew, tt (ps)         140.0         137.5         137.5         136.0
Skew at port registers,     0.130         0.115         0.127         0.126
clk, ss (ns)
clk spread, all sinks,      0.503         0.496         0.466         0.409
ss (ns, project script)
Power, workload (mW)        113.08        113.02        111.84        111.77
Cell area (um2)             381,800       381,213       377,252       376,858
Utilization (script)        43.3%         43.3%         43.7%         43.6%
==========================  ============  ============  ============  ============

The static IR drop stayed at 0.17% on each rail (3.05 mV on VPWR and
3.11 mV on VGND) in both outlines.

8.5 Where the spread went
-------------------------

The base outline's spread was 0.263 ns after global route, 0.430 ns on
the repair stage's last extraction, and 0.496 ns on the final database.
After the route the fanout unit's gated trees (``g_exit[*].entry_clk``,
three buffer levels below their gates) came last, at 5.29 to 5.357 ns,
about 0.3 ns later than at global route, which is the gap between the
clock wire estimate and the routes that runs/clock.rst describes. The
early end moved when the clock repair stage resized
``delaybuf_84_clk``. The gates on its net (``u_prune_merge.g_cur[20]``
to ``g_cur[23]`` and six ``g_bin`` gates) and the four behind
``delaybuf_83_clk``, which it also drives (``g_cur[16]`` to
``g_cur[19]``), came 0.22 to 0.24 ns earlier. Their registers moved
from the middle of the spread (5.08 to 5.13 ns on the repair stage's
extraction) to its early end (4.862 to 4.911 ns). The spread therefore
meets the flow's working limit by 4 ps in the base outline, and would
have been 0.430 ns without that resize. The sign-off command's own
``clock_skew_ns`` figure was 0.499 ns.

The same move set the base outline's worst hold path at sign-off,
+0.036 ns from ``u_prune_merge.g_cur[21].block_q[3]_reg`` to
``u_group_scanner.summary_q[10]_reg``, against +0.048 ns on the repair
stage's last extraction. The clock repair stage reads every pin named
CLK, the clock gates' included, resizes a tree buffer as it does a
leaf, and reads no arrival or hold slack afterwards.

8.6 Release runs and read-back
------------------------------

The ``--release`` runs at b164212 compared the figures with signoff-20's
record. The base outline passed, and the shorter outline failed only
that comparison:

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail excepted_endpoints: 2436, recorded as 2444 (within 0.02)

With signoff-21's figures recorded (884af44), both ran again there:

.. code-block:: text

   SIGNOFF PASS vsd: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS vsd_short: 32 passed; not applicable: levels, faults

``make handoff-check`` passed on the views of both outlines
(integration notes, section 9).

8.7 What was not run
--------------------

No ``make signoff`` has run from an empty build folder at a commit that
already holds its own timing models. signoff-21's layouts ran at
6b0864b, and its passing judges at b164212 on the same build folder,
because the models that the ``rebuilt`` check compares can be
committed only after the layout.

9. Mirroring that changed from run to run, and run signoff-23
===============================================================

9.1 What was seen
-----------------

Run signoff-22 was one ``make signoff`` with its defaults (six threads)
from an empty build folder in a clean checkout of 6a166eb, on a host
with 8 processors. Up to the detailed route it gave signoff-21's
figures: the clock tree stage printed the same four balance lines, and
the detailed route gave +1.053 / +0.048 ns (base) and +1.037 / +0.043
ns (shorter). From the repair stage on, the layouts differed.

=============================  ==================  ==================
Item, base outline             signoff-21          signoff-22
=============================  ==================  ==================
Repair stage end, setup/hold   +1.378 / +0.048 ns  +1.052 / +0.051 ns
Last round of the repair       none                split ``net4816``
``delaybuf_84_clk`` at tt      0.3395 ns           0.3353 ns
Project clock spread           0.496 ns            0.397 ns
=============================  ==================  ==================

The sign-off command failed the base outline on the two checks that
compare the build with what is committed:

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed
           fail views/base/vsd_slow.lib: 604 entries differ from build/vsd/base/views/vsd_slow.lib: ...
   FAIL  record       17 of 18 items passed
           fail excepted_endpoints: 2430, recorded as 2426 (within 0.02)
   SIGNOFF FAIL vsd (not signed off): 28 passed; failed: rebuilt, record

The shorter outline's repair stage stopped on a pin without access
point in each route try (``DRT-1231`` at
``u_prune_merge.active_next[74]_reg/RESET_B``), and its judges did not
run. The base repair stage, run again on that host from its routed
database, wrote the same database byte for byte, with 8 and with 4
processors.

9.2 Cause
---------

On this host the base placement was built again from signoff-21's
power-grid database (equal byte for byte to the one that every build
below read) in nine processes. Each log was equal to every other up to
``optimize_mirroring``, which mirrored 13,916 cells in some and 13,917
in others:

.. code-block:: text

   [INFO DPL-0020] Mirrored 13916 instances
   [INFO DPL-0022] HPWL after           2121098.6 u

   [INFO DPL-0020] Mirrored 13917 instances
   [INFO DPL-0022] HPWL after           2121098.7 u

The two databases differ in one cell only:
``u_fanout_unit.g_slot[7].score_q[3]_reg`` stands R0 after the first
and MY after the second, at the same place. The table gives each
build, all at six threads.

==========================  ==============================================  ========
Build                       Process                                         Mirrored
==========================  ==============================================  ========
``make place``              as ``make signoff`` runs it                     13,916
``make place``              a second clean checkout                         13,916
``make place``              FMA and AVX2 masked from the C library          13,917
``openroad``                stage script alone                              13,917
``openroad``                stage script alone, FMA and AVX2 masked         13,917
``openroad``                stage script alone, 4 processors                13,916
``make place``              repeat check, plain                             13,917
``make place``              repeat check, 4 processors, longer environment  13,917
``make place``              repeat check, FMA and AVX2 masked               13,916
==========================  ==============================================  ========

No setting of the process decides the outcome: the same plain build
gave both, and so did the masked one. The choice depends on the state
that the placement's session leaves in memory, which the thread timing
of its earlier steps can change. The legalized database before the
mirroring was then written and read in eight new sessions, with
environments of other sizes and with 4 processors, and each mirrored
13,917 cells.

One register turned the other way changes the pin positions of its
nets, and the tree, the routes and the repair then part. The records of
signoff-21 and signoff-22 do not say which placement each had. The
fixed flow builds the second, and its base outline gave signoff-21's
repair figures (section 9.4), so signoff-21 had the second placement
and signoff-22 most likely the first. Masking FMA and AVX2 changes the last bit of the C library's ``exp``,
``log``, ``pow`` and trigonometric results, but it did not decide the
mirroring, and the clock tree stage built on the second placement with
and without the mask gave the same DEF.

9.3 Fix
-------

The placement stage writes the legalized database and runs the
mirroring and the stage's reports in a session of their own on it
(``flow/place_mirror.tcl``, commit 8455890). The clock tree stage ends
with the same two commands, so it takes the same split
(``flow/cts_mirror.tcl``, commit 7624700). Its mirroring turned 15,346
cells in both builds of the second placement above, one of them with
FMA and AVX2 masked, and their DEFs were equal. Their databases still
differed in 3,193 bytes, where two object numbers stand swapped in the
database's own lists, which the DEF does not show.

``make repeat-check`` builds the placement and clock tree stages again
from the flow's own power-grid database in three processes side by
side: one as make runs it, one with 4 processors and 300 more bytes of
environment, and one with FMA and AVX2 masked. It writes each database
as DEF and fails unless each equals the flow's. The clock tree stage's
databases are not compared byte for byte, because three builds of one
placement at 7624700 gave three databases that differed from the flow's
in 3,250 to 1,193,625 bytes, while their DEFs were equal, and so were
the global routes built on two of them (DEF and guides). On 6a166eb's
placement stage the first form of the check, which compared the
placement's database byte for byte, failed:

.. code-block:: text

   repeat: FAIL plain: 4_place.odb differs from build/vsd/base/4_place.odb ([INFO DPL-0020] Mirrored 13917 instances)
   repeat: FAIL affinity: 4_place.odb differs from build/vsd/base/4_place.odb ([INFO DPL-0020] Mirrored 13917 instances)
   repeat: PASS features: 4_place.odb equal to build/vsd/base/4_place.odb ([INFO DPL-0020] Mirrored 13916 instances)
   repeat: FAIL

As DEF, the two placements differ in that one line:

.. code-block:: text

   <     - u_fanout_unit.g_slot\[7\].score_q\[3\]_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1070880 669120 ) N ;
   >     - u_fanout_unit.g_slot\[7\].score_q\[3\]_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1070880 669120 ) FN ;

At 8455890 the placement check passed twice, each time with 13,917
cells mirrored in all three processes, and at c6e6c79 the check of both
stages passed on the databases of run signoff-23:

.. code-block:: text

   repeat: PASS plain: 4_place equal to the flow's as DEF (cells mirrored 13917/15346)
   repeat: PASS plain: 4_cts equal to the flow's as DEF (cells mirrored 13917/15346)
   repeat: PASS affinity: 4_place equal to the flow's as DEF (cells mirrored 13917/15346)
   repeat: PASS affinity: 4_cts equal to the flow's as DEF (cells mirrored 13917/15346)
   repeat: PASS features: 4_place equal to the flow's as DEF (cells mirrored 13917/15346)
   repeat: PASS features: 4_cts equal to the flow's as DEF (cells mirrored 13917/15346)
   repeat: PASS

The repair stage's route had a fault of its own that signoff-22 showed
in the shorter outline. A last round that stopped on a pin without
access point failed its whole try, and the next try, which took that
pin's net off, routed every change again and ran a last round that
stopped on the same pin, because the last round took no net off.
Commit 4f35921 takes the nets of earlier stops off in the last round
too, and runs a stopped last round again on its try's result, up to
three times.

The fixed placement stage builds, byte for byte, the placement that the
unfixed stage built when it mirrored 13,917 cells.

9.4 Run signoff-23
------------------

Run signoff-23 is one ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``
from an empty build folder in a clean checkout of 7624700. The checkout
was moved to 4f35921 during the detailed route, before either repair
stage began. Every stage input up to the detailed route is equal at the
two commits, so the repair stage and all after it run as 4f35921 holds
them. Synthesis, the floorplan, the power grid and the scan netlist
were equal byte for byte to those of 6a166eb, and the base outline's
clock tree stage printed signoff-21's four balance lines. The flow's
own figures were as follows, in ns.

=====================  ===========  ===========  ===========  ===========
Stage                  Base setup   Base hold    Short setup  Short hold
=====================  ===========  ===========  ===========  ===========
Detailed route         +1.053       +0.048       +0.989       +0.045
Repair stage, try 1    +1.378       +0.048       +1.354       +0.018
=====================  ===========  ===========  ===========  ===========

The base outline's repair stage routed in one try with no slew, load,
antenna, DRC or unrouted fault left, and no last round, in 50.0
minutes, as in signoff-21. Its clock repair stage printed signoff-21's
lines:

.. code-block:: text

   clock repair: clkbuf_3_1__f_u_fanout_unit.g_exit\[3\].entry_clk drives clock pins up to 0.1520 ns at tt
   clock repair: delaybuf_84_clk drives clock pins up to 0.3395 ns at tt
   clock repair: 22 clock pins over 0.140 ns at tt, 2 drivers

The base outline's hand-off views were equal byte for byte to the
committed ones of signoff-21 (``vsd.lef`` and the three timing models),
so the fixed flow rebuilt signoff-21's base layout, and signoff-21 had
the placement with 13,917 cells mirrored. The base judges were started
by hand (``make judge OUTLINE=base``) while the shorter outline was in
its repair stage, at 4f35921, whose pending list is empty:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vsd: 31 passed; not applicable: frozen, levels, faults
   clock tree: PASS on build/vsd/base/6_final.odb

Its figures equal signoff-21's: setup +1.377 ns (functional, slow
corner), +0.659 ns in shift mode, hold +0.036 ns, clock slew 137.5 ps,
cell area 381,213 um2 and power 113.02 mW (estimate). The project's
floorplan, clock (clk spread 0.496 ns), scan-shift and four-state
scripts passed on the base outline:

.. code-block:: text

   floorplan check: passed on build/vsd/base/6_final.odb, 0 open
   slow    clk       all sinks            6846    4.862    5.104    5.357    0.496     0.5   PASS
   SCAN SHIFT PASS
   FOUR STATE PASS

The shorter outline's first try left 24 slew violators and one load
violator, and its last round split ``net_dout0[46]``, ``frames[0]``
and ``net5172``. The detailed route of that round then stopped, which
failed the try and the stage:

.. code-block:: text

   eco        last round: nets over their slew or load 3, split 3
   [ERROR DRT-0352] Input route guides are congested.
   Error: eco.tcl, 722 eco last round failed: child process exited abnormally
   Error: eco.tcl, 842 eco route try 1 failed: child process exited abnormally

The last round's incremental global route allows congestion, and the
router refused its guides. That cause has not been read further. The
shorter outline of signoff-23 therefore has no final database, its
judges failed on the missing files, and so did the kept-pin comparison.
Its detailed route already differed from signoff-21's, so its views
could not have equalled the committed ones. The base outline's judges
that ``make signoff`` started after the layouts stopped at once, since
the judges started by hand held the sign-off command's output folder.
The base verdict above is that of the judges started by hand.

The picture shows the base outline's routed database.

.. image:: pictures/signoff-23-base-route.png
   :width: 400

9.5 What was not run
--------------------

The shorter outline of the fixed flow has no final database, so its
clock repair, finish and GDS stages, views, sign-off, project scripts
and the kept-pin comparison did not run on it. ``short_repair``,
``rebuilt`` and ``record`` of the shorter outline stand in
``signoff/pending``. Once it routes, its views and record must be
committed, and then one ``make signoff`` from an empty build folder at
that commit is needed. The last round's rerun after a stop on a pin
without access point (4f35921) was not met, since no route of
signoff-23 stopped on such a pin. The ``--release`` runs and ``make
handoff-check`` were not run. ``make repeat-check`` was run on the base
outline only.
