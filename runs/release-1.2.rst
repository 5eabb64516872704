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

7. What was not run
===================

``make signoff`` from an empty build folder at a commit of ``main``
(the layouts ran at c2f43ee, whose stage inputs equal those of dde370c,
the clock repair stage at ca7fd00, and the judges at e25a241), and the
``--release`` runs. ``make handoff-check`` ran on signoff-19's views of
both outlines and passed (integration notes, section 9); it was not
repeated on the base outline's views of signoff-20.
