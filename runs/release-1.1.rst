.. ======================================================================
.. release-1.1.rst: the frame interrupt as an ECO on release 1.0
.. ======================================================================

##########################################
Release 1.1: frame interrupt as an ECO
##########################################

1. Change
=========

Release 1.1 adds the frame end as a second interrupt source
(specification, section 8). The RTL, testbench and model change is the
patch ``eco/release-1.1.patch``, applied by make to a copy under
``build/eco/src``. The layout change is ``eco/eco.tcl``, run on each
outline's released ``6_final.odb``. The released sources and flow
scripts are those of release 1.0.

2. Netlist difference
=====================

``make eco-difference`` compares release 1.0's synthesized netlist with
the patched copy's by structure. The report's main lines are given
below.

.. code-block:: text

   cells added       2189
   cells removed     2194
   nets changed      3930  (new nets, and nets with a load added or removed)
   registers added   5  \u_axi_regs.irq_frame_enable_reg \u_axi_regs.irq_frame_reg
                        \u_mem_bridge.frame_armed_reg \u_mem_bridge.frame_seen_reg
                        \u_mem_bridge.frame_toggle_reg
   registers removed 0
   change cone       89 cells, 136 nets, from 8 registers
   ceiling cells_added    178
   ceiling nets_rerouted  272

The whole difference is large because ABC maps the two changed modules
anew, and 1,138 registers then read another structure at their inputs,
most of them through clock gates whose enables pass through
``mem_bridge``. The change cone starts at the inputs of the five new
registers and of ``irq``, ``axi_rdata[0]`` and ``axi_rdata[1]``, and
stops at logic that release 1.0's netlist has too. The ceilings are
twice the cone.

3. ECO script
=============

The script makes 36 cells from the specification's plan: five scan
flip-flops, the write decode beside the released one at the west edge,
the read decode at the read data registers, one gate at each changed D
pin, and four buffers on the long new nets. The new flip-flops go into the chains of their own clocks. Chain
0 was the shortest ``clk`` chain (974 against 975), so
``frame_toggle`` joined it. ``frame_armed`` joined chain 4, and the three
``aclk`` flip-flops chain 7 (95 to 98). Repairs then add buffers and
delay cells as section 8.4 of the specification gives them. No released
cell became unused, because each changed register keeps its released
logic as one input of the new gate at its D pin, so none was removed.

The cells that signoff-14 added are listed below. Antenna diodes are
left out, as the sign-off command's count leaves them out.

=========================================  ==========  ==========
Cells                                      Base        Short
=========================================  ==========  ==========
Logic and buffers of the plan              36          36
Buffers in front of new loads              5           1
Delay cells for hold                       0           1
Antenna buffers                            6           2
Total (``cells_added``)                    47          40
=========================================  ==========  ==========

4. Runs on the way
==================

The script was developed on the final databases of signoff-13, which
are those of release 1.0. Each try below stopped or was stopped, and
the next took the fix.

==========  ====================================================  ====================================================
Try         What was seen                                         Fix
==========  ====================================================  ====================================================
eco11-1     Gate output nets named as their cells were read by    Gate outputs take the suffix ``_out``.
            the SPEF reader as those cells' pins (STA-1652), so
            the new nets had no parasitics.
eco11-2     A delay cell put in with ``insert_buffer`` after a    Every pin is timed before the first change, the
            resize on read parasitics stopped the estimator       estimator is set to placement parasitics for the
            (EST-0104).                                           changes, and delay cells are made by hand.
eco11-3     With each cell at the middle of its nets' pins, a     Each cell starts beside an anchor that it serves.
            ``nor4_1`` of the write decode drove a net across     The write decode stands at the released one by the
            the strip, and ``irq_frame`` missed setup by 4.07 ns  west edge and sends two decoded words on strong
            on global-route parasitics.                           gates.
eco11-4     Eleven released nets read over the slew limit on      Released nets are judged only on extracted wires.
            their global-route estimates and got buffers in       Inputs that the diodes leave get a buffer, as in
            front of the new loads. After the route 16 nets       the flow's repair stage.
            broke the antenna rule, and 5 after two diode
            rounds, all on long new nets.
eco11-5     ``frame_toggle`` beside ``clk_ready`` lengthened the  The toggle and its gates stand at the frame end's
            ``frame_end`` net by 370 um, and setup fell from      driver.
            +0.994 to +0.284 ns on global-route parasitics.
eco11-6     Jumpers from ``repair_antennas -jumper_only``, as     Jumpers are left out, and the diode rounds and
            the flow's global-route stage makes them, acted on    antenna buffers remain.
            the routed database's 404 nets within the margin,
            and the detailed route stood at 13,515 violations.
==========  ====================================================  ====================================================

5. Run signoff-14
=================

Run signoff-14 ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--release``
from an empty build folder in a new checkout. It began at commit
def2e80, and the checkout was moved to commit 9d39abf before the ECO
stage began, by commits that changed only the ECO's files, the
documents and the records, so release 1.0 was built from the files of
release 1.0 throughout. Release 1.0 gave SIGNOFF PASS for both outlines
with its release bars and signoff-12's figures, and every project
script and the kept-pin comparison passed (section 17 of the sign-off
record).

The ECO then ran on both final databases. Its own lines are given
below for the base outline.

.. code-block:: text

   eco        new cells 36
   eco        design rules at u_mem_bridge.frame_toggle_reg/Q, 4 new loads of u_mem_bridge.frame_toggle behind eco_load_buffer_0
   eco        antenna rounds 2
   eco        antennas: place5898/A behind eco_antenna_buffer_0 (buf_8), ratio 1.39 times the allowed
   eco        antenna inputs buffered 6, antenna rounds after the buffers 1
   eco        design rules at input7144/X, 1 new loads of net7143 behind eco_load_buffer_3
   eco        check 1: repairs on extracted parasitics 3
   eco end    func  slow setup wns    1.019 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.047 ns  tns      0.000 ns
   eco end    slew violators 0  capacitance violators 0  antenna nets 0  drc markers 0  unrouted nets 0
   eco        check 2: repairs on extracted parasitics 0
   eco        new cells 47  run time 38.4 min

The shorter outline needed one check round (40 cells, 26.7 minutes).
The first judges failed on three counts: the abstracts matched release
1.0's, but the timing models moved beyond the command's tolerance at
the AXI inputs that the new logic reads, no figures were recorded yet,
and the reroute ceiling was missed. Release 1.1's models were committed
under ``views/*/release-1.1`` (commit 4b8f2ee) and both outlines were
judged again with ``--record``, which gave SIGNOFF OPEN with every
check passing and only ``goals`` open. The kept-pin comparison of the
two ECO'd outlines and the frozen check of
``signoff/vsd_eco_outlines.toml`` passed, so both hold one netlist.

The table compares each ECO'd outline with release 1.0 from the
sign-off command's figures of signoff-14 and the project's clock-tree
script. Slack is in ns.

================================  ==========  ==========  ==========  ==========
Figure                            Base 1.0    Base 1.1    Short 1.0   Short 1.1
================================  ==========  ==========  ==========  ==========
Setup slack, ss                   +0.996      +1.025      +0.773      +0.860
Hold slack, ff                    +0.045      +0.046      +0.042      +0.041
Slew and load violations          0           0           0           0
Clock slew at tt (ps)             139.6       139.6       138.5       138.5
Skew at port registers            0.120       0.131       0.216       0.216
clk spread, all sinks, ss         0.453       0.456       0.403       0.411
Power on the workload (mW)        112.55      112.58      113.65      113.68
Utilization (project script)      43.2%       43.3%       43.9%       44.0%
Cells added                                   47                      40
Cells moved or removed                        0                       0
Nets rerouted (ceiling 272)                   461                     333
================================  ==========  ==========  ==========  ==========

The picture shows the base outline's strip between the macro columns,
from x 600 to 1,200 um and y 1,000 to 1,700 um, with the new cells
highlighted and the wires left out: the toggle beside the frame end's
driver (lowest group), the interrupt registers (right) and the read
decode at the read data registers (upper left).

.. image:: pictures/signoff-14-eco-base.png

The ECO script was then tidied without a change of function (commits
73039b2 and 2a6f5d6). Its run of commit 2a6f5d6 on the same released
databases printed the same 145 ECO lines as signoff-14, with the same
chain places, clock leaves, repairs, cell counts and end figures, and
the frozen check on its results counted the same 461 and 333 rerouted
nets.

6. Third attempt: the held route (signoff-16)
=============================================

The third attempt keeps the released wires out of the router's reach
(commits 9e78ce0, 82298b3 and 96cdfa7, specification section 8.4, step
7). The changed nets are routed in a scratch session read from DEF, in
which every other routed net is special wiring, which the detailed
router keeps as it is. A held net named in the router's markers is
released and the route starts again, and the new wires and diodes are
then copied back shape for shape. A net that an earlier route gave new
wires is released again in later routes, since it counts as rerouted
already.

Run signoff-16 rebuilt release 1.0 from empty at commit 82298b3
(sign-off record, section 19) and ran the ECO. The base outline's first
check session gave up after six tries. Several of its blockers were
nets that the ECO's first route had given new wires, held since then:

.. code-block:: text

   eco        scratch route: held nets in the way eco_id_read_out net5137 eco_ar_zero_mid_out bridge_address\[6\]
   eco        scratch route: held nets in the way net5674 u_axi_regs.irq_frame _15565_ net5664 net7148 _19508_ eco_load_buffer_1_out
   Error: eco.tcl, 1014 eco: held nets still in the router's way after 6 tries

Commit 96cdfa7 releases those nets again and allows twelve tries, and
``make eco-signoff`` ran again on the same build folder. The base
outline then finished in 57.9 minutes with three check rounds (4, 5 and
0 repairs), and the shorter outline stopped after its third round:

.. code-block:: text

   eco        scratch route: wires of 112 nets and 83 diodes copied
   eco end    slew violators 27  capacitance violators 2  antenna nets 0  drc markers 0  unrouted nets 0
   eco        check 1: repairs on extracted parasitics 4
   eco        check 2: repairs on extracted parasitics 5
   eco end    slew violators 0  capacitance violators 0  antenna nets 0  drc markers 0  unrouted nets 0
   eco        check 3: repairs on extracted parasitics 0
   eco        new cells 49  run time 57.9 min
   (shorter outline)
   eco        design rules at input4949/X, 1 new loads of net4942 behind eco_load_buffer_5
   eco        check 3: repairs on extracted parasitics 1
   Error: eco.tcl, 973 eco: new paths still need repair after 3 rounds

The base outline's ECO met the reroute ceiling, but the sign-off
command found met1 shorts between wires and new cells:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   fail pending/nets_rerouted: nothing fails under the pending row vsd_eco:goals:nets_rerouted: remove the row
   fail shorts: 3 shorts: net5664 to u_prune_merge.bin_counts[233] on met1 at 1025.455 1353.370 um,
     backptr_dout1[15] to eco_load_buffer_1_out on met1 at 778.418 1358.470 um, ...
   fail rule/m1.2: 2 of 'm1.2 : min. m1 spacing : 0.14um' at (884.35, 1153.97) in vsd, (1016.82, 1352.53) in vsd
   SIGNOFF FAIL vsd_eco (not signed off): 27 passed; failed: routing, drc, lvs, goals

Every fault lies on a new cell (``frame_toggle``, ``irq_frame_enable``,
``frame_armed``, ``eco_load_buffer_1``) or beside a diode. The new cells
stand in sites over which release 1.0 had met1 wires, and the router
reads a held net as fixed wiring, so a held wire over a new cell's met1
is no marker of its own and that net is never released. The next fix
is to release, before the first try, every held net whose wires cross
the outline of a new cell on met1. In the shorter outline each check
round buffered new loads of long AXI read address nets, and the buffer
was placed beside the new loads, 740 um from the west-edge driver, so
the released net kept its length and its slew. The buffer must stand at
the released load nearest to the driver's end of the wire, as the
repair's own comment intends.

The table compares the base outline's result with signoff-14. Slack is
in ns.

================================  ==========  ==============  ==============
Figure                            Base 1.0    signoff-14      signoff-16
================================  ==========  ==============  ==============
Setup slack, ss                   +0.996      +1.025          +0.958
Hold slack, ff                    +0.045      +0.046          +0.045
Slew and load violations          0           0               0
Antenna nets                      0           0               0
Power on the workload (mW)        112.55      112.58          112.57
Cells added (ceiling 178)                     47              49
Cells moved                                   0               0
Nets rerouted (ceiling 272)                   461             126
Routing, DRC, LVS                 clean       clean           5 met1 faults
================================  ==========  ==============  ==============

The picture shows the same region as section 5, from the final
database of signoff-16.

.. image:: pictures/signoff-16-eco-base.png

The hand-off views of this database moved beyond the command's
tolerance against the committed release 1.1 models (``axi_araddr[6]``
by -0.640 ns at the slow corner, from ``eco/model_difference.py``).
They were not committed, because the database has routing faults, so
the committed models and the integration notes stay those of
signoff-14. In signoff-16 the shorter outline had no ECO result, so its
judge, the kept-pin comparison of the two ECO'd outlines and the frozen
check of ``signoff/vsd_eco_outlines.toml`` failed on missing files and
judged nothing.

7. The held route mended (signoff-17)
=====================================

Run signoff-17 rebuilt release 1.0 from an empty build folder in a new
checkout of commit 0d79d8a (sign-off record, section 20) and ran the
ECO of commit 54376dd, which mends the held route of section 6 in
three places:

* Before the first try, a held net whose wire comes closer than the
  layer's spacing to the li1 or met1 of a cell that release 1.0 does
  not have is released. The scan flip-flops carry met1 inside, and
  the router checks no fixed shape against another.
* The router's markers are read after the diode rounds too, and a held
  net in them starts the route again.
* A load buffer's anchor is the released load nearest the new loads.
  The ECO's own diodes are no longer taken for released loads, and a
  diode that stands nearer a new load than any released load moves
  behind the buffer with the new loads. In signoff-16 a diode beside
  the new read-address gates drew the buffer to them, so the long wire
  stayed on the west-edge driver's net. A net whose only new load is a
  load buffer is not buffered again.

Before the change went in, the release check was tried on signoff-17's
first routed base database with each of its 6,899 scan flip-flops
taken as new. It found no spacing fault except wires on a flip-flop's
own pins, and a flip-flop placed over a met1 wire was caught in both
orientations. Both ECOs converged:

.. code-block:: text

   eco        scratch route: u_prune_merge.bin_counts\[233\] released, its wire lies on u_axi_regs.irq_frame_enable_reg
   eco        scratch route: 38182 nets held as special wiring, 0 released, 8 over new cells
   eco        check 3: repairs on extracted parasitics 0
   eco        new cells 48  run time 62.0 min
   (shorter outline)
   eco        scratch route: 38249 nets held as special wiring, 46 released, 4 over new cells
   eco        check 1: repairs on extracted parasitics 0
   eco        new cells 38  run time 47.5 min

``bin_counts[233]`` was one of signoff-16's shorts. The sign-off
command met the reroute ceiling in both outlines for the first time,
and DRC was clean in the base outline, but one met1 short remained
there and three met1 spacing faults in the shorter outline:

.. code-block:: text

   fail shorts: 1 shorts: _13662_ to u_mem_bridge.window_wstrb[0] on met1 at 779.798 1222.470 um
   SIGNOFF FAIL vsd_eco (not signed off): 28 passed; failed: drc; open: routing, lvs
   fail rules/Metal_Spacing/met1: 3 in .../violations.txt: _13586_ and clknet_3_4__leaf_aclk at 769.723 1258.170 um,
     _13598_ and scan_en_net_0_145 at 753.622 1532.550 um, _13752_ and scan_en_net_0_145 at 778.003 1521.670 um
   SIGNOFF FAIL vsd_short_eco (not signed off): 28 passed; failed: routing, drc, goals

The DRC and goals failures are the pending rows that no longer fail
(``nothing fails under the pending row``). Each of the four faults lies
at the end of a met1 patch of a held net, a ``RECT ( 0 -70 340 70 )``
beside a via in the DEF, such as ``NEW met1 ( 779485 1222470 ) RECT (
0 -70 340 70 )`` of ``_13662_``. The wire path iterator that copies a
held net into special wiring does not return patches, so the scratch
router never saw them, and the released net's via stands 0.14 um or
less from the patch. The short of ``_13662_`` was also among
signoff-16's faults. Release 1.0's base DEF holds 4,240 such patches
on 2,603 nets. Commit c6acea0 reads the patches from the scratch
session's DEF and adds them to each held net. That fix has not yet run
through a judged ECO.

The table compares the ECO'd outlines of signoff-17 with release 1.0.
Slack is in ns.

================================  ==========  ==========  ==========  ==========
Figure                            Base 1.0    Base 1.1    Short 1.0   Short 1.1
================================  ==========  ==========  ==========  ==========
Setup slack, ss                   +0.996      +0.969      +0.773      +0.782
Hold slack, ff                    +0.045      +0.045      +0.042      +0.041
Slew and load violations          0           0           0           0
Antenna nets                      0           0           0           0
Clock slew at tt (ps)             139.6       139.6       138.5       138.5
Skew at port registers, ss        0.120       0.123       0.216       0.211
Power on the workload (mW)        112.55      112.57      113.65      113.69
Cells added (ceiling 178)                     48                      38
Cells moved                                   0                       0
Nets rerouted (ceiling 272)                   136                     132
Routing, DRC, LVS                 clean       1 short     clean       3 spacing
================================  ==========  ==========  ==========  ==========

The frozen check of ``signoff/vsd_eco_outlines.toml`` passed, so both
ECO'd outlines hold the same logic, and the kept-pin comparison, the
floorplan check (43.3% and 44.0%), the clock report, the scan shift
through the longer chains and the four-state simulation passed on both
ECO'd databases. The timing models moved against signoff-14's by up to
0.68 ns (``axi_araddr[6]``, base outline, slow corner), so they were
committed from this run in commit af22d49, and the rebuilt check then
passed in both judges. The picture shows the same region as section 5.

.. image:: pictures/signoff-17-eco-base.png

8. Patches kept: both outlines pass (eco11-7)
=============================================

Run eco11-7 ran the ECO of commit c6acea0, which adds each held net's
DEF patches to its special wiring, on signoff-17's release 1.0
databases, copied into a new build folder, in a new checkout with
``THREADS=6``. The views, the patched copy and both judges with
``SIGNOFF_FLAGS=--record`` followed, with this run's timing models in
the checkout and the four pending rows of section 7 taken out. The base
outline needed three check rounds (49 cells, 54.9 minutes) and the
shorter outline three (46 cells, 74.1 minutes).

.. code-block:: text

   SIGNOFF PASS vsd_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS vsd_short_eco: 31 passed; not applicable: levels, faults, record
   kept pins: PASS
   PASS  frozen       3 of 3 items passed, 54 s    (signoff/vsd_eco_outlines.toml)

The floorplan check, the clock report, the scan shift and the
four-state simulation passed on both ECO'd databases. An earlier judge
of the base outline, with the pending rows still in, found routing and
LVS clean and failed only on those rows, and was stopped. The table
compares the ECO'd outlines with release 1.0. Slack is in ns.

================================  ==========  ==========  ==========  ==========
Figure                            Base 1.0    Base 1.1    Short 1.0   Short 1.1
================================  ==========  ==========  ==========  ==========
Setup slack, ss                   +0.996      +0.957      +0.773      +0.882
Hold slack, ff                    +0.045      +0.045      +0.042      +0.041
Slew and load violations          0           0           0           0
Antenna nets                      0           0           0           0
Clock slew at tt (ps)             139.6       139.6       138.5       138.5
Skew at port registers, ss        0.120       0.124       0.216       0.214
Power on the workload (mW)        112.55      112.57      113.65      113.68
Cells added (ceiling 178)                     49                      46
Cells moved                                   0                       0
Nets rerouted (ceiling 272)                   144                     143
Routing, DRC, LVS                 clean       clean       clean       clean
================================  ==========  ==========  ==========  ==========

The patch reader fails on a patch line that it cannot parse, and was
seen to do so on a DEF line whose point held ``*``. The timing models
moved against signoff-17's, so this run's models are committed. The picture shows the same region as section 5.

.. image:: pictures/eco11-7-base.png

This is not yet the single ``make signoff`` from an empty build folder
that release 1.1 needs: release 1.0 came from signoff-17, and the steps
were run one at a time. The ``--release`` runs of the two ECO
configurations were not made.

9. Open and unchecked
=====================

The first two attempts missed the reroute ceiling. In signoff-14's base
outline a comparison of the frozen check's start and final DEFs found
47 new nets, 53 nets with changed pins and 367 nets that kept their
pins and were rerouted by the detailed router during its repair passes
and the diode rounds around the changed regions (the command counted
461). A probe, the same ECO run on signoff-13's base database with a
DEF written after each detailed route, repeated the 367 and counted
them by route, against the released DEF.

.. code-block:: text

   first route                      cumulative unchanged-pin reroutes 102
   first diode round                cumulative unchanged-pin reroutes 311
   second diode round               cumulative unchanged-pin reroutes 356
   route after the antenna buffers  cumulative unchanged-pin reroutes 365
   diode round after the buffers    cumulative unchanged-pin reroutes 365
   route of the check's repairs     cumulative unchanged-pin reroutes 367

The diode rounds cost most. A second attempt (commit cc874d4, run on
signoff-14's released databases) buffered the inputs that break the
rule first and kept diodes for what the buffers leave. It routed clean
(base +1.105 ns, hold +0.046 ns) but needed 82 and 71 new cells, and a
comparison of the released and ECO'd DEFs found 460 and 312 rerouted
nets (320 and 188 with unchanged pins), so the ceiling was missed again.
The attempt was reverted. The third attempt, the held route (sections 6
and 7), met the ceiling in both outlines in signoff-17 (136 and 132) and in
eco11-7 (144 and 143).

Run signoff-18 (runs/signoff.rst, section 21), one ``make signoff`` from
an empty build folder in a new checkout of commit bb9ab87, gave SIGNOFF
PASS for all four configurations with eco11-7's figures, and the
release runs then passed on its build folder at commit 61fd78f:

.. code-block:: text

   SIGNOFF PASS vsd_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS vsd_short_eco: 32 passed; not applicable: levels, faults

These items are open:

* Each wire copied back from the scratch session is compared shape for
  shape through the wire path iterator, which leaves out patches, so a
  copied patch is not compared. The copy itself takes the whole wire.
* The explanation of the shorter outline's stop in signoff-16, a diode
  taken for a released load, rests on that run's log lines and on the
  repair's code. The database of signoff-16 was lost with its build
  folder, so it was not confirmed there. In signoff-17 the shorter
  outline needed no repair after its first route.
* Each held route releases every net that an earlier route rerouted,
  so those nets' wires, and their slew, change again in every check
  round. The base outline needed all three of the rounds that the ECO
  allows in signoff-17 (3, 6 and 0 repairs).
* The new flip-flop ``frame_toggle`` heads chain 0, so the chain's
  scan input net from the south edge is routed again by every ECO run,
  and its ``scan_in[0]`` arcs moved by +1.2 ns in signoff-17 and by
  -1.2 ns in eco11-7 at the slow corner. The scan shift passes, and the
  sign-off command times shift mode on the netlist.

Each netlist check of the patched copy's testbenches ran on the ECO
netlists only through the make targets named in the README. No check
was run on release 1.1 in test mode with a reset shorter than two
``clk`` cycles, which the specification excludes.
