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

6. Open and unchecked
=====================

The reroute ceiling was missed in both outlines. In the base outline a
comparison of the frozen check's start and final DEFs finds 47 new
nets, 53 nets with changed pins and 367 nets that kept their pins and
were rerouted by the detailed router during its repair passes and the
diode rounds around the changed regions (the command counts 461). A probe, the same ECO run on
signoff-13's base database with a DEF written after each detailed
route, repeated the 367 and counted them by route, against the released
DEF.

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
The attempt was reverted, and the next one must hold the unchanged nets
out of the router's reach. The release runs of the two ECO
configurations were not made, since their pending rows would fail
them. Each netlist check of the patched copy's testbenches ran on the
ECO netlists only through the make targets named in the README; no
check was run on release 1.1 in test mode with a reset shorter than two
``clk`` cycles, which the specification excludes.
