.. ======================================================================
.. base.rst: placement of the base outline
.. ======================================================================

######################
Base outline placement
######################

1. base-place-1, commit 0e9bb4f
===============================

The base outline was placed with the floorplan that the shorter
outline's trials led to (die 1,727.76 x 2,592.16 um, strip 400 um, gap
between the macro columns 130 um) and the RTL with the timing changes.
Placement took 26 minutes on six threads.

.. code-block:: text

   place func cell area     371996 um2  placeable    1879175 um2  utilization  19.8 %
   place func slow setup wns    0.704 ns  tns      0.000 ns
   place func fast hold  wns    0.132 ns  tns      0.000 ns

Setup is met at placement with ideal clocks, and every RTL path class of
the first trial is positive. The static drop estimate at placement, with
4 mW in each SRAM, was 1.41 mV on VPWR (0.08%) and 1.18 mV on VGND
(0.07%), fed over every met5 strap.

The floorplan check passes every item but utilization, which is 19.8%
against 43%:

.. code-block:: text

   PASS  outline aspect 1.500 (base)
   OPEN  utilization 19.8 % of 1879175 um2 (signoff/pending: floorplan-utilization-base)
   PASS  macro rows, order and orientation
   PASS  keep-outs sized from the edge pins
   PASS  no cell in a keep-out
   PASS  rows of 14 um or more, clear of keep-outs
   PASS  pin sides, layers and order
   PASS  signals on met1 to met4 only

The sign-off tool's early run on this database passes lock, sdc,
constrained, exceptions and the tap rule.

The die is 2.2 times the area that the macros need, because the trials
on the shorter outline traded area for global-route overflow. The cause
of the overflow is the wires between the west strip and the east macro
column, which cross SRAMs that block met1 to met4. A floorplan at the
size that 43% gives needs that traffic shortened, for example by
placing each lane's capture and address registers and the logic that
uses them in the bands beside their macros, not in the strip. This
base outline was not globally routed in this run.

===================  ================
Figure               base-place-1
===================  ================
Die (um)             1,728 x 2,592
Utilization          19.8%
Placed WNS (ns)      +0.704
Placed TNS (ns)      0.0
Hold WNS, ff (ns)    +0.132
IR drop, VPWR        0.08% (estimate)
===================  ================

2. base-groute-1, commit 0e9bb4f
================================

Global routing of that placement (met1 to met4, layer adjustments
0.25, 0.20, 0.10 and 0.10) left 68 overflows:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    526970     147017    27.90%       4
   met2    514478     197619    38.41%      55
   met3    413066      69115    16.73%       9
   met4    278283      47360    17.02%       0

   groute func slow setup wns   -3.370 ns  tns     -5.731 ns
   groute func fast hold  wns    0.135 ns  tns      0.000 ns

The remaining overflow lies in tiles of no capacity over the left-column
SRAMs beside the strip's crowded middle and in band 2's west half. The
setup miss comes from detoured nets, and the flow repairs no timing
after global route yet. The database was kept as 5_groute_congested.odb.

.. image:: pictures/base-place-1.png
   :width: 400

3. base-place-2, base-cts-2 and base-groute-2
=============================================

The west-strip floorplan of base-place-1 was placed again with
routability-driven placement and the scan enable held low in the
placement constraints (left free, its 6,919 loads showed as an 11 ns
miss at the functional period). Placement took 34 minutes on six
threads.

.. code-block:: text

   place func cell area     369240 um2  placeable    1879175 um2  utilization  19.6 %
   place func slow setup wns   -2.148 ns  tns     -2.148 ns
   place func fast hold  wns    0.132 ns  tns      0.000 ns

The one failing path ran from ``u_mem_bridge.window_select[0]`` to
``u_fanout_unit.table_last_q[33]`` through an a31oi_1 that drove a long
buffered wire (2.72 ns in that cell alone). Timing repair after the
clock tree took it to +0.339 ns.

The first clock tree had its ``clk`` sinks 4.45 to 7.08 ns after the
pin, and ``aclk`` 1.99 to 2.58 ns:

.. code-block:: text

      min     max
     0.00    0.00 source latency
     1.57    1.57 ^ clk (in)
     1.07    2.64 ^ delaybuf_60_clk/X (sky130_fd_sc_hd__clkbuf_16)

The driver outside the block (buf_4) took 1.57 ns over the wire from
the pin to the tree's root at the centre of the sinks, and the tree
builder added delay buffers to balance the register tree with the
macros and the clock gates. With ``aclk`` 3.66 ns earlier than ``clk``,
every transfer between the clocks was a hold miss (-1.45 ns before
repair). The flow now puts a clkbuf_16 at each clock pin and adds clock
delay buffers (clkdlybuf4s50_2) at the ``aclk`` pin until its mean
arrival lies within 0.25 ns under that of ``clk`` at the slow corner:

.. code-block:: text

   cts        mean arrival clk 4.783 ns  aclk 5.258 ns  after 4 delay stages
   cts func   slow setup wns    0.339 ns  tns      0.000 ns
   cts func   fast hold  wns    0.034 ns  tns      0.000 ns
   cts shift  slow setup wns    0.642 ns  tns      0.000 ns
   cts shift  fast hold  wns    0.051 ns  tns      0.000 ns

The fourth stage overshot by 0.48 ns. In shift mode the reset pins reach
every flop through the synchronisers' bypass within the SDC's 6 ns
bound only after setup repair in that mode (-0.567 ns before).

Global routing after the tree, with the clock nets, left 647
overflows, against 68 before the tree without routability-driven
placement:

.. code-block:: text

   Layer   Resource   Demand    Usage (%)   Total Overflow
   met1    526750     163486    31.04%     207
   met2    514478     212372    41.28%     219
   met3    413069      66896    16.19%     138
   met4    278300      46712    16.78%      83

   groute func before repair slow setup wns   -1.890 ns  tns    -29.406 ns

The run was stopped there. The west strip was given up for the
floorplan of the record "Strip between the macro columns".

.. image:: pictures/base-cts-2.png
   :width: 400
