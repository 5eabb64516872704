.. ======================================================================
.. signoff.rst: whole sign-off runs and their repairs
.. ======================================================================

#################
Sign-off runs
#################

1. signoff-1: the first whole run, on base-route-7
==================================================

The sign-off command ran every check in both modes at the three corners
on the final database, GDS and netlist of base-route-7 (commit 369b66b's
flow, configuration of commit ab87050), with four cores and
``--record``. It took 25 minutes. The figures went into
``runs/signoff.csv``.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 35 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  antenna      0 of 1 items passed, 354 s
           fail nets: 29 nets break an antenna rule: net6172 on met4 at u_backptr.u_macro/addr1[0] (ratio 6645.87, at most 5216.84), ...
   FAIL  electrical   9 of 19 items passed, 730 s
           fail slew/func/ss_100C_1v60: 920 pins over; worst u_senone0.u_macro/din0[14] 2.558 ns (at most 1.5), ...
           fail capacitance/func/ss_100C_1v60: 39 pins over; worst input6248/X 469.5 fF (at most 353.4), ...
           fail capacitance/func/tt_025C_1v80: 11 pins over; worst u_backptr.u_macro/dout1[1] 54.41 fF (at most 27.56), ...
   FAIL  slack        44 of 45 items passed, 731 s
           fail setup/func/ss_100C_1v60: -0.091141 ns (at least 0), axi_araddr[3] to u_axi_regs.axi_rdata[25]_reg/D; 1 of 14710 endpoints miss
   FAIL  clocks       13 of 16 items passed, 1101 s
           fail port_skew/func/ss_100C_1v60/clk: 0.56916 ns (at most 0.5), u_prune_merge.g_row[240].bin_q[4]_reg/CLK at 3.771, mean 4.341; 2 of 110 port registers over
           fail slew/func/tt_025C_1v80: 272.95 ps (at most 150), u_reset_aclk.stage2_reg/CLK; 39 of 6919 pins over
   FAIL  gatesim      18 of 20 items passed, 1174 s
           fail synth/test=backptr: fails from seed1, seed2, seed3: BENCH FAIL: 7 errors, after: ERROR at 207321.0 ns: backpointer index 511 read 0xc908ccac while written: neither an earlier nor a later record
   SIGNOFF FAIL vsd (not signed off): 23 passed; failed: gatesim, structure, antenna, slack, clocks, electrical

The checks that passed are listed below with their figures.

==============  ===============================================================
Check           Result
==============  ===============================================================
equiv, rtl      final netlist equal to the synthesized netlist and to the RTL
lvs, drc        clean, 0 DRC violations in the GDS
routing         2.72 m of wire, 332,732 vias, no open or short
grid, macros    both supply nets in one piece, every SRAM reached
power           112.1 mW on the workload (76.4 mW of it the SRAM estimate)
ir              0.173% (3.1 mV), fed from the met5 straps
coverage        99.1% of lines, 97.8% of branches
mutants         93.3% (control 100%)
crossings       4 crossings, each with its scheme
==============  ===============================================================

2. Diagnosis
============

Each miss has its own cause.

- Structure. AXI byte address bits 1:0 are read by nothing, as the
  interface description states (section 1.3). They are now listed under
  ``[[allow]]`` with that reason.
- Gate simulation. The testbench read every ring word that the case
  writes before the utterance, but its reads during the utterance reach
  index 511 while the count is 0. On gates, with random power-up
  contents, that word held neither record that the check accepts. The
  bench now reads index 511 before the utterance too. The RTL is not
  involved (equiv and rtl pass).
- Electrical. 756 of the 920 slow pins are diode pins. The diodes of the
  global-route stage come after its repair, so repair never saw their
  load, and the detailed-route wires are longer than the estimate.
  u_backptr's port 1 data pins, read by the AXI slave, drive wire to the
  strip with no cell at the pin.
- Setup. The AXI read path from ``axi_araddr`` to ``axi_rdata`` runs 600 um
  from the west pins to the strip. Its nor2_2 drives 1.39 ns on the
  extracted wires. The flow's own extraction gave the same -0.091 ns.
- Antenna. 25 of the 29 nets end on met4 at SRAM inputs, which carry
  0.06 um2 of gate. The diodes that the repair adds sit outside the
  macro's keep-out, too far from the pin to protect the met4 segment.
- Clock skew at ports. Chain 0 begins on a flop behind a clock gate.
  The tree brings gated flops in as early as 3.59 ns against a mean of
  4.34 ns at the slow corner, and a chain's end flop is a port register.
  The project's clock report gives a skew of 1.33 ns over all clk sinks
  on this database (3.59 to 4.92 ns).
- Clock slew. The tree puts SRAM clock pins of different macros on one
  leaf buffer (u_backptr's clk0 shares a clkbuf_16 with another macro
  400 um away), and the aclk leaves are slow.

3. Fixes
========

A repair stage on the routed database (``flow/eco.tcl``, section 5)
takes the setup path, the load and slew misses and the SRAM-input
antennas. The chain ends and the clock tree need a new placement and
tree (section 6).

4. signoff-2: make signoff from an empty build folder, commit 97a8ef9
=====================================================================

``make signoff`` ran on a new checkout of commit 97a8ef9 with an empty
build folder. It synthesized the RTL, built both outlines side by side
at six threads each, judged each with the sign-off command and the
project's scripts, and compared the kept pins. The stages took the
times below (base, then the shorter outline).

==========  ==========  ==========
Stage       base        short
==========  ==========  ==========
place       31.6 min    32.9 min
cts         4.6 min     4.3 min
groute      7.4 min     8.5 min
route       96.0 min    95.5 min
finish      3.2 min     3.2 min
==========  ==========  ==========

The route stage ran beside the other outline's and a trial of the
repair stage, so 15 cores carried up to 19 threads. The finish stage
ran twice for each outline, because its rule named three targets
without grouping them. Both runs wrote the same files one after the
other. The rule is now grouped.

The base outline came out the same as base-route-7, figure for figure
(0.091 ns setup miss, 29 antenna nets, 920 slow pins over the slew
limit, 45.0% utilization), so the flow repeats at a fixed thread count.
The sign-off verdicts follow.

.. code-block:: text

   base    FAIL: gatesim, antenna, slack, clocks, electrical, record
   short   FAIL: gatesim, frozen, antenna, slack, clocks, electrical, record

   short   fail setup/func/ss_100C_1v60: -1.3589 ns (at least 0), axi_awaddr[3] to u_axi_regs.response[1]_reg/D; 14 of 14710 endpoints miss, by 5.531 ns in all
   short   fail slew/func/ss_100C_1v60: 1431 pins over; worst u_net1.u_macro/addr1[0] 3.994 ns (at most 1.5)
   short   fail nets: 28 nets break an antenna rule: net5972 on met4 at u_net1.u_macro/wmask0[0] (ratio 15021.73, at most 6781.76), ...
   short   fail logic: 6450 changes: backptr_addr1[0]_reg (its cell or an input differs), ...
   short   fail slew/func/tt_025C_1v80: 334.18 ps (at most 150), u_reset_aclk.stage2_reg/CLK; 48 of 6919 pins over

``record`` failed on both because this commit predates
``runs/signoff.csv``, and ``gatesim`` because it predates the testbench
fix of section 2. DRC, LVS, equivalence, the grid, IR drop (0.17% on
each outline), power (112.1 and 111.5 mW), coverage and mutants passed
on both.

The project's scripts gave the following.

======================  ======================  ======================
Script                  base                    short
======================  ======================  ======================
scan shift              PASS, 8 chains          PASS, 8 chains
four-state reset        PASS, 0 unknown         PASS, 0 unknown
floorplan check         PASS, 1 open (45.0%)    PASS (47.8%)
clock tree              FAIL, clk 1.332 ns      FAIL, clk 1.477 ns
kept pins               PASS, 201 pins kept     PASS, same pins
======================  ======================  ======================

The shorter outline's setup miss is the AXI write-address decode, whose
nets run from the west pins through the corridor to the strip. Global
route gave it -0.007 ns and the extracted wires -1.359 ns. Its
``frozen`` miss is structural: each outline stitches its scan chains by
placement and sizes its own registers, so 6,450 registers differ from
the base netlist in their cell or in the scan input. Holding the
shorter outline to the base netlist needs the base chain order and
register sizes carried over, which the flow does not do yet.

5. base-eco-8 and short-eco-8: the repair stage, commit 69b27fb
===============================================================

``make signoff`` ran again on commit 69b27fb, which adds the repair
stage, in the same build folder, so only the repair stage and the ones
after it ran. The stage read the flow's own extraction of the routed
database, put a buffer at each SRAM input whose net broke the antenna
rule, repaired design rules and timing, kept every cell that the repair
left alone in place, took every signal wire off and routed again on the
repaired guides, and ran two antenna rounds. A first version that took
off only the wires of the nets with new or changed pins stopped in the
router on diagonal steps in nets that the repair had not touched
(``DRT-1010 Unsupported non-orthogonal wire``, on a copy of
base-route-7), hence the full reroute. The stage took 81 minutes (base)
and 91 minutes (short).

.. code-block:: text

   base    eco        buffers at macro inputs: 28
   base    [INFO RSZ-0034] Found 177 slew violations.
   base    [INFO RSZ-0036] Found 31 capacitance violations.
   base    [INFO ANT-0002] Found 56 net violations.      (after the reroute)
   base    [INFO ANT-0002] Found 2 net violations.       (after two rounds)
   short   [INFO RSZ-0034] Found 197 slew violations.
   short   [INFO ANT-0002] Found 97 net violations.      (after the reroute)
   short   eco        antenna repair stopped in round 0: DPL-0036

The flow's own extraction of the result:

==========================  ==================  ==================
After the finish stage      base                short
==========================  ==================  ==================
setup, before the stage     -0.091 ns           -1.358 ns
setup, after                -2.017 ns           -2.000 ns
hold, after                 +0.033 ns           +0.046 ns
antenna nets, before        29                  28
antenna nets, after         2                   97
router markers              0                   0
utilization                 45.2%               48.1%
==========================  ==================  ==================

The stage made setup worse. The worst path now runs through a wire
buffer that the design-rule repair put on the AXI address net:

.. code-block:: text

   0.41   18.35 ^ input6196/X (sky130_fd_sc_hd__buf_4)
   2.79   21.14 ^ wire8343/X (sky130_fd_sc_hd__clkbuf_1)
   1.21   22.36 v _31851_/Y (sky130_fd_sc_hd__inv_1)

The repair sized its new nets on placement estimates, which are
optimistic for the long nets from the west pins, and the reroute then
gave them their real length. In the shorter outline the antenna round
could not place its diodes in the full bands, so the reroute's 97 nets
stayed. The next version of the stage must time its new nets on
global-route estimates, repair once more after the reroute on a new
extraction, and keep the old wires of untouched nets, which needs the
cause of the diagonal steps. Until then the repair stage is the best
source of antenna and slew figures, and the route stage of setup
figures.

6. signoff-3: both outlines after the repair stage
==================================================

The judging step of that ``make signoff`` was stopped as it began and
run again with ``SIGNOFF_FLAGS=--record`` (``make judge-base
judge-short``, then ``make kept-pins``), so that ``runs/signoff.csv``
holds the figures of both outlines. It took 25 minutes.

.. code-block:: text

   SIGNOFF FAIL vsd (not signed off): 24 passed; failed: gatesim; open: antenna, slack, clocks, electrical
   SIGNOFF FAIL vsd_short (not signed off): 25 passed; failed: frozen, antenna, slack, clocks, electrical

The base outline's one failure is the pending row of the gate
simulation, under which nothing fails any more: the testbench fix of
section 2 holds on both netlists, and the row is gone. The misses
against signoff-2:

==========================  =============  =============  =============  =============
Item                        base, before   base, after    short, before  short, after
==========================  =============  =============  =============  =============
setup (ns)                  -0.091         -2.017         -1.359         -2.000
failing setup endpoints     1              47             14             47
hold (ns)                   +0.036         +0.029         +0.036         +0.046
slew, slow pins over        920            271            1,431          205
load, slow pins over        39             18             108            70
antenna nets                29             2              28             97
clock slew at tt (ps)       273            269            334            339
port skew, clk (ns)         0.569          0.576          met            met
gate simulation             2 fail         pass           2 fail         pass
==========================  =============  =============  =============  =============

The project's scripts: scan shift and four-state reset pass on both
final netlists; the kept pins pass; the floorplan check is open on the
base outline (45.2%, pending) and fails on the shorter one (48.1%, now
pending); the clock report fails on both (clk spread 1.315 and
1.468 ns at the slow corner). DRC, LVS, equivalence to the synthesized
netlist and to the RTL, the grid, IR drop (0.17%), power (112.2 and
111.6 mW), coverage and mutants pass on both.

``make handoff`` wrote the abstract, the timing models at the three
corners and the copies of netlist, parasitics, SDC and GDS for both
outlines from these databases.

7. signoff-4: antenna scheme, one netlist and the incremental repair
====================================================================

``make signoff`` started from an empty build folder at commit 1ce73a4,
at six threads for each outline. Before its global-route stages began,
the checkout moved to commit b4c4358 (the antenna scheme of the
antenna record), which changes only ``flow/groute.tcl``, and before its
repair stages began to commit bb1eaf3 and then 3e004ce, which change
only ``flow/eco.tcl`` and files that no stage reads. Each stage's
stamp holds the content of its inputs, so every stage up to the route
ran as at commit 3e004ce. The stages took the times below.

==========  ==========  ==========
Stage       base        short
==========  ==========  ==========
place       8.2 min     15.3 min
cts         6.3 min     6.8 min
groute      21.1 min    24.5 min
route       102.7 min   106.6 min
==========  ==========  ==========

Both placements and the shorter outline's floorplan ran as in the
record of the one-netlist runs: the shorter outline read the base
outline's scan netlist and replaced no flop. The figures of each stage
follow, from the flow's own timer (slow corner setup, fast corner hold,
functional mode).

==========================  ==================  ==================
Stage figure                base                short
==========================  ==================  ==================
place, utilization          36.2%               38.4%
place, setup / hold         +1.443 / +0.095     +1.333 / +0.095
cts, utilization            40.9%               43.2%
cts, setup / hold           +0.965 / +0.039     +0.727 / +0.035
groute, utilization         41.6%               44.0%
groute, setup / hold        +0.185 / +0.051     +0.184 / +0.038
groute, overflow            0                   0
SRAM input buffers          542                 542
jumpers                     442                 478
route, utilization          42.5%               44.8%
route, extracted setup      +0.415              -0.075
route, extracted hold       +0.054              +0.042
route, antenna nets         457, 113, 26        463, 89, 25
route, diodes               3,672               2,993
route, router markers       0                   0
==========================  ==================  ==================

The antenna rows give the nets that break the rule after the first
detailed route and after each of the two rounds, and the diodes that
the rounds placed. The old scheme had 8,925 diodes in the base outline
of signoff-3. At global route the worst AXI input path kept +0.81 ns
(base) and +1.05 ns (short), so the AXI inputs are not registered
beside the pins.

The first repair stage, at commit bb1eaf3, extracted the routed
database in the session that then routed, took off the 1,297 wires
with an extended point, and met 534,439 router violations in its first
iteration, which fell by a few thousand an iteration. It was stopped.
The stage of commit 3e004ce extracts in a session of its own and kept
every wire that it did not change. On the base outline it changed 14
nets and rerouted 10, and then ran two antenna rounds:

.. code-block:: text

   eco start  func  slow setup wns    0.415 ns  tns      0.000 ns
   eco start  slew violators 94  capacitance violators 1  antenna nets 26  drc markers 0
   eco first  changed nets 14, wires taken off 10, unchanged cells moved 1 _24833_
   [INFO ANT-0002] Found 27 net violations.
   [INFO GRT-0015] Inserted 242 diodes.
   [INFO ANT-0002] Found 9 net violations.
   [INFO GRT-0015] Inserted 107 diodes.
   eco end    func  slow setup wns    0.410 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.054 ns  tns      0.000 ns
   eco end    slew violators 94  capacitance violators 1  antenna nets 7  drc markers 0
   [ERROR STA-0341] incomplete command at end of file.

The last line is not the stage's fault. The script file was replaced
in the checkout while the stage ran, and OpenROAD reads a script
command by command, so it read the rest of the new file from the old
offset. The stage ran again on the same database with the script of
commit 6d8a649. In the shorter outline the stage crashed in setup
repair on its first removal of a routed buffer (signal 11), with 168
changed nets timed on mixed parasitics, of which one had no
global-route estimate. Commit 6d8a649 makes setup repair keep every
buffer, and the shorter outline's stage ran again with it.

The 94 slew violators are pins on long nets that the repair does not
see, since it times new and resized nets on placement estimates: the
inputs of SRAM input buffers with their diodes (up to 3.30 ns against
1.5), the first stages of both reset synchronizers on the reset pins'
nets (2.86 ns), and scan enable buffers (1.60 ns).

The base outline's repair stage took 55.6 minutes and its finish
stage 3.4 minutes. ``make judge OUTLINE=base`` then built the hand-off
views (base-handoff-5) and ran the sign-off command and the project's
scripts.

.. code-block:: text

   SIGNOFF FAIL vsd (not signed off): 23 passed; failed: routing, drc, slack, clocks, record; open: antenna, electrical
   fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   fail pending/port_skew/func/ss_100C_1v60/clk: nothing fails under the pending row ...: remove the row
   fail slew/func/tt_025C_1v80: 349.73 ps (at most 150), u_axi_regs.irq_reg/CLK; 55 of 6919 pins over
   fail rules/Min_Area/met3: 1211 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail rule/m1.1: 2 of 'm1.1 : min. m1 width : 0.14um' at (817.20, 1959.65) in vsd, (817.30, 1959.63) in vsd
   fail nets: 7 nets break an antenna rule: net8319 on met4 at u_mem_bridge.response_rdata[4]_reg/SCD ...
   fail slew/func/ss_100C_1v60: 94 pins over; worst macro_input_buffer_19710930/A 3.298 ns (at most 1.5)

Setup and hold are met in both modes at every corner, so the two
pending rows that no longer fail are gone, and port skew passes with
every chain beginning and ending on an ungated flop. The table
compares the base outline with signoff-3.

==========================  =============  =============
Item                        signoff-3      signoff-4
==========================  =============  =============
setup, ss (ns)              -2.017         +0.410
hold, ff (ns)               +0.029         +0.054
slew, slow pins over        271            94
load, slow pins over        18             1
antenna nets                2              7
diodes                      8,925          4,021
clock slew at tt (ps)       269            350
port skew, clk              0.576 ns       met
router and DRC shapes       0              1,211 and 2
utilization                 45.2%          42.6%
power (mW, estimate)        112.2          112.75
==========================  =============  =============

The 1,211 met3 shapes are the router's minimum-area patches, which the
repair stage's closing extraction took off before it wrote the
database. Commit 0f18245 writes the database first. The project's
scripts gave: floorplan check PASS (42.6% of 1,002,550 um2), scan shift
PASS on all eight chains, four-state reset PASS (0 unknown values in
265 cycles), and clock report FAIL (clk spread 0.956 ns, aclk 0.750 ns
after clk at the slow corner). ``make handoff-check`` passed on the
base outline's views (integration notes, section 9).

The shorter outline's repair stage ran again with the script of commit
6d8a649 and then with the access-point retry of commits 3df3e89 and
053abd7. Its second repair, timed on mixed parasitics in which one of
153 rewired nets had no global-route estimate, read -4.964 ns and
resized 263 cells. Its detailed route then stopped on register reset
pins without an access point, a new pin after each retry:

.. code-block:: text

   [ERROR DRT-1231] Pin u_prune_merge.g_bin\[20\].count_q\[6\]_reg/RESET_B does not have access point
   eco        1 pins without access, wires of 6 nets taken off, route 1 again
   [ERROR DRT-1231] Pin u_frame_control.limit\[3\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_prune_merge.g_bin\[22\].count_q\[3\]_reg/RESET_B does not have access point
   eco        2 pins without access, wires of 12 nets taken off, route 2 again
   [ERROR DRT-1231] Pin u_prune_merge.g_cur\[27\].block_q\[3\]_reg/RESET_B does not have access point

So the shorter outline has no final database from signoff-4, and the
sign-off command, its project scripts and the kept-pin comparison did
not run on it.

The stage's first repair was run again on a copy of the shorter
outline's routed database, at three threads, to read the -6.096 ns
path behind the second repair (run short-eco-10). It runs from
``u_net1.u_macro/dout1[9]`` through two repeaters that the design-rule
repair had just added on placement estimates:

.. code-block:: text

   0.364    2.966    2.273   13.668 ^ wire9956/X (sky130_fd_sc_hd__clkbuf_2)
   0.520    3.924    3.315   17.077 ^ wire9955/X (sky130_fd_sc_hd__buf_2)

The pin lies at x = 467.7 um on the macro's south edge. wire9956 was
placed at x = 737.8 um in the strip and wire9955 at x = 24.4 um in the
west corridor, so the new nets of 0.36 and 0.52 pF run across the
macro's width and back to the old repeater at x = 231.8 um. The slack
is real for the layout that the stage would have routed, and the
second repair's 263 resizes answered it. The repair stage must not
buffer routed nets on placement estimates: it is to fix slew and load
by sizing the driver first, and place any repeater it still needs on
the net's routed path. Why the resized cells then left register reset
pins without an access point was not investigated. ``runs/signoff.csv`` was
not recorded from this run.

8. signoff-5: the designed clock tree and the strip sized for it
================================================================

``make signoff`` started from an empty build folder at commit 5b80b92,
at six threads for each outline. Before its repair stages began, the
checkout moved to commit 7bc1666, which changes only the repair stage
and files that no stage reads, so every stage up to the route ran as at
commit 7bc1666. The run was still in its repair stages when this record
was written, and it has not been judged. The figures below are the
flow's own (slow corner setup, fast corner hold, functional mode), and
the route rows are on the repair stage's first extraction.

==========================  ====================  ====================
Stage figure                base                  short
==========================  ====================  ====================
die (um)                    1,600.70 x 2,401.76   1,600.70 x 2,352.80
place, utilization          38.0%                 40.2%
place, setup / hold         +0.343 / +0.091       +0.398 / +0.093
cts, utilization            40.5%                 42.7%
cts, setup / hold           +0.336 / +0.038       +0.387 / +0.021
cts, mean clk / aclk        4.837 / 4.765 ns      4.871 / 4.816 ns
groute, utilization         41.2%                 43.5%
groute, setup / hold        +0.776 / +0.052       +0.753 / +0.050
route, utilization          42.2%                 44.5%
route, extracted setup      +0.481                +0.742
route, extracted hold       +0.018                +0.004
route, slew / load pins     0 / 0                 33 / 36
route, antenna nets         466, 118, 39          493, 130, 37
route, diodes               3,645                 3,579
minutes, place to route     9, 9, 15, 150         17, 9, 17, 144
==========================  ====================  ====================

Against signoff-4, the base outline's routed utilization came to 42.2%
where the floorplan script expected 42.3%, and ``aclk`` now arrives
0.07 ns before ``clk`` on average at the tree stage, against 0.42 ns
after it. The extraction found no slew or load violator in the base
outline, against 94 and 1 in signoff-4. The detailed route took half as
long again as in signoff-4, in part because the run shared the cores
with signoff-4's repair and sign-off stages at a lower priority.

The shorter outline's repair stage of signoff-4 was run once more on a
copy of its routed database with the stage of commit 7bc1666, at three
threads (run short-eco-11). Without the design-rule repair it changed
15 nets and took setup from -0.075 to +0.074 ns on the mixed
parasitics, and the second repair changed nothing. Its detailed route
still stopped on the same register reset pins as short-eco-9, first
``u_prune_merge.g_bin[20].count_q[6]_reg/RESET_B`` and then
``u_frame_control.limit[3]_reg/RESET_B`` and
``u_prune_merge.g_bin[22].count_q[3]_reg/RESET_B``. So those pins lose
their access points on that routed database whatever the repair
changes, and taking off the wires of their own cells' nets does not
restore it. The next step is to find what blocks them (the one tie
cell that the legaliser moves, ``_24833_``, or the kept wires of
neighbouring nets), and otherwise to route every signal net again on
the kept guides when the incremental route cannot start.

The shorter outline's repair stage of signoff-5 changed 85 nets and
routed them, then placed 327 diodes in its first antenna round, and
the router refused the global routes that the diode repair left:

.. code-block:: text

   eco first  changed nets 85, wires taken off 1, unchanged cells moved 1 _24833_
   [INFO GRT-0015] Inserted 327 diodes.
   [ERROR DRT-0352] Input route guides are congested.

So signoff-5 has no final database of the shorter outline either. The
antenna rounds of the repair stage need the congestion check that the
route stage's global route has, or their diodes placed where the
guides have room. short-eco-11 stopped after its third attempt on
``u_prune_merge.g_cur[27].block_q[3]_reg/RESET_B``, as short-eco-9 did.

The four reset pins without access in signoff-4's shorter outline are
all on ``sdfrtp_1`` registers in orientation MX, on the reset nets
``net5269``, ``net5271`` and ``net5278``, and none lies near the one
unchanged cell that the legaliser moved (the tie cell ``_24833_``, at
x = 1,336 um, which the antenna rounds had abutted with diodes against
its padding). Whether those reset nets were among the rewired ones, so
that the router had to reach every register on them past the kept
wires of their neighbours, was not checked.

The base outline's repair stage of signoff-5 ran for 43.3 minutes,
changed 57 nets, raised fast-corner hold from +0.018 to +0.045 ns and
took the antenna nets from 39 to 2 in two rounds (332 and 150 diodes).
Its check then refused the result, as it should:

.. code-block:: text

   eco end    func  slow setup wns    0.498 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.045 ns  tns      0.000 ns
   eco end    slew violators 70  capacitance violators 1  antenna nets 2  drc markers 0
   Error: eco.tcl, 533 eco result worse than the routed database: slew 0 -> 70, capacitance 0 -> 1

The new slew violators are the pins of the nets that took the rounds'
diodes: the inputs of SRAM input buffers (worst 2.40 ns against 1.5)
and the first stages of both reset synchronizers (2.38 ns), the same
classes as in signoff-4. The synchronizers' D pins sit on ``_00419_``,
the net of one tie cell (``_24833_``, conb_1) with 33 loads across the
die, which one tie cell for each load or for each cluster would
shorten. The database was kept as ``5_eco_worse.odb``
and no final database was written, so signoff-5 has no judged outline.
The repair stage needs a design-rule repair on the extracted wires
after its antenna rounds, which sizes the drivers of the nets that took
diodes, before its check.

9. signoff-6: the repair stage's design-rule and antenna repair
===============================================================

signoff-6 took the routed databases of signoff-5 (every stage up to
the route as commit 7bc1666 holds it, build folder kept) and ran the
repair stage and everything after it again with the changes of
runs/eco.rst, "Design rules and antennas before the timing repair".
The make rules redo a stage only when the content of its inputs
changes, and between commits 7bc1666 and the ones below only the
repair stage's script changed among the flow's inputs, so no stage up
to the route ran again. The repair stage needed several attempts,
each recorded in runs/eco.rst:

=============  ========  ===================================================
Run            Commit    Result
=============  ========  ===================================================
base-eco-16    5c57e06   antenna repair crashed (diode names)
short-eco-13   5c57e06   antenna repair crashed (diode names)
base-eco-21    063663b   route stopped, DRT-1231 on a reset pin
short-eco-15   063663b   refused: SRAM output buffers, load pins 36 to 43
base-eco-22    c1c690f   route retry left 390 shorts, stopped
short-eco-16   0d9f03e   handed on, then judged: 22 tie nets open
base-eco-23    93036a9   route stopped, DRT-1231, stopped
base-eco-24    8d7cbef   route stopped in its first antenna round, DRT-1231
short-eco-17   8d7cbef   handed on and judged
base-eco-25    bcff5e5   route stopped in its first antenna round, DRT-1231
base-eco-26    e650d0a   retry after DRT-1231 stayed at 121 violations
=============  ========  ===================================================

.. image:: pictures/signoff-6-short.png
   :width: 280

So signoff-6 has a final database of the shorter outline only, from the
repair stage of commit 8d7cbef, and ``make judge OUTLINE=short`` ran on
it with the same commit. The sign-off command's verdict:

.. code-block:: text

   SIGNOFF FAIL vsd_short (not signed off): 25 passed; failed: frozen, antenna, slack, clocks,
     record; open: electrical; not applicable: rebuilt, levels, faults

The antenna, slack and clock items failed only because their pending
rows no longer had anything to cover: the shorter outline now has no
antenna net, setup at +0.747 ns and hold at +0.037 ns, and clock slew
within 150 ps at tt. Frozen failed because there was no base final
database to compare with. Routing, DRC (the met3 minimum-area shapes
of signoff-4 are gone now that the stage writes its result before its
closing extraction), LVS, parasitics, IR drop and every function check
passed. The open items are 26 slew pins on two long nets with diodes
and 36 SRAM output pins over their load.

==========================  =======================  =======================
Figure                      signoff-3 (short)        signoff-6 (short)
==========================  =======================  =======================
Setup, ss                   -2.000 ns                +0.747 ns
Hold, ff                    +0.046 ns                +0.037 ns
Slew pins over              205                      26
Load pins over              70                       36
Antenna nets                97                       0
Clock slew at tt            339 ps                   within 150 ps
Routing and DRC             clean                    clean
Cell area (sign-off)        415,878 um2              384,645 um2
Utilization (project)       48.1%                    44.7%
Static IR drop              0.17%                    0.17% (3.1 mV)
Power on the workload       111.6 mW                 111.85 mW (estimate)
Port skew                   met                      0.268 ns
clk spread (project)        1.468 ns                 0.619 ns
==========================  =======================  =======================

The project's scripts on the shorter outline's final database: the
floorplan check passes (44.7% of 894,369 um2), scan shift passes on all
eight chains, the four-state run passes, and the clock report fails
with a clk spread of 0.619 ns at the slow corner against the flow's
0.5 ns (aclk matched within 0.062 ns). The kept-pin comparison did not
run, since it needs both final databases.

Not done in signoff-6: the base outline's final database, its
judgement, the kept-pin comparison, the [frozen] check of the shorter
outline, and the record of runs/signoff.csv.

10. signoff-7: both outlines judged on signoff-5's routed databases
===================================================================

signoff-7 took the routed databases of signoff-5 again (every stage up
to the route as commit 7bc1666 holds it) and ran the repair stage of
commit fa438df in both outlines, with its route in sessions of its own
and its design-rule sizing at 70% of the slew limit (runs/eco.rst,
"Route in a session of its own"). The base outline's first route
stopped on ``window_stage_q[0]_reg/RESET_B`` as before, and the second
try, with the wires of ``net6720`` taken off, ran through:

.. code-block:: text

   [ERROR DRT-1231] Pin window_stage_q\[0\]_reg/RESET_B does not have access point
   eco        route try 2: wires of net6720 taken off
   eco end    func  slow setup wns    0.594 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.047 ns  tns      0.000 ns
   eco end    slew violators 0  capacitance violators 0  antenna nets 2  drc markers 0  unrouted nets 0
   eco        changed nets 654  route tries 2  run time 64.4 min

The shorter outline's stage (short-eco-18) needed one try and ended
with no slew violator (33 before), 36 SRAM output pins over their load
and 2 antenna nets, in 45.1 minutes. Both results were then finished
and judged with ``make judge`` in each outline, with the sign-off
command's ``--record``, and the kept-pin comparison ran on the two
final databases. The synthesis script was held at commit 7bc1666's
for the judgement, so that no stage before the repair ran again.

.. image:: pictures/signoff-7-base.png
   :width: 280

.. code-block:: text

   SIGNOFF FAIL vsd (not signed off): 24 passed; failed: routing, drc, electrical, record;
     open: antenna, clocks; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL vsd_short (not signed off): 27 passed; failed: frozen, antenna, electrical,
     record; not applicable: rebuilt, levels, faults

In the base outline, routing, DRC, electrical and record failed only
because their pending rows had nothing left to cover: the 1,211 met3
minimum-area shapes, the two met1 shapes, every slew and load
violator of signoff-4 are gone. What remains are two antenna nets and
nine clock pins over 150 ps at tt:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net8390 on met3 at output8390/A (ratio 5907.07,
     at most 5399.36), net7097 on met3 at macro_input_buffer_26111722/A (ratio 5499.22, at most 4686.56)
   fail slew/func/tt_025C_1v80: 153.7 ps (at most 150), u_prune_merge.g_bin[27].count_q[4]_reg/CLK;
     9 of 6919 pins over

In the shorter outline the frozen check passed (ports, logic and pin
order against the base outline's final database), so its pending row
goes. Its misses are the two antenna nets ``net7049`` and ``net6105``
and the 36 SRAM output pins. The kept-pin comparison passed: 178 west
and 23 south pins and the supply boxes on the kept edges have the same
layer, position and size, and there is no east or north pin.

The two antenna misses of each outline are nets that still broke the
side-area rule after both diode rounds, which the stage of commit
db2d3b6 buffers (short-ecoant-1 took the shorter outline's two to
none). The nine clock pins hang on one row gate of nine registers
spread over 79.9 um, which commit 4582f3d no longer lets drive its
registers directly. The SRAM output pins are the placement's
(runs/short.rst, section 5). The full run signoff-8 takes every one of
these changes but the last clock change through every stage.

=============================  ====================  ====================  ====================
Figure                         signoff-4 (base)      signoff-7 (base)      signoff-7 (short)
=============================  ====================  ====================  ====================
Setup, ss                      +0.410 ns             +0.601 ns             +0.832 ns
Hold, ff                       +0.054 ns             +0.046 ns             +0.027 ns
Slew pins over                 94                    0                     0
Load pins over                 1                     0                     36
Antenna nets                   7                     2                     2
Clock slew at tt               349.7 ps              153.7 ps (9 pins)     148.5 ps
Routing and DRC                1,211 + 2 shapes      clean                 clean
Cell area (sign-off)           410,053 um2           387,742 um2           385,574 um2
Utilization (project)          42.6%                 42.4%                 44.8%
Static IR drop                 0.17%                 0.17% (3.1 mV)        0.17%
Power on the workload          112.75 mW             112.83 mW             111.85 mW
Port skew, clk / aclk          met                   0.200 / 0.118 ns      0.228 / 0.138 ns
clk spread (project)           0.956 ns              0.645 ns              0.561 ns
aclk minus clk mean (project)  +0.750 ns             -0.020 ns             -0.077 ns
=============================  ====================  ====================  ====================

Power and IR drop rest on the SRAMs' typical-only models and the
specification's 4 mW a macro, so they are estimates. The project's
scripts: the floorplan check, scan shift on all eight chains and the
four-state run pass in both outlines, and the clock report fails in
both with the clk spread above (runs/clock.rst, section 6). runs/signoff.csv
now holds signoff-7's figures of both outlines.

Not done in signoff-7: no stage before the repair ran again, so the
tie cells of synthesis, the SRAM output buffers and the clock changes
were not in it, and nothing was run with ``--release``.

11. signoff-8: the full run of commit 62916ed
=============================================

signoff-8 ran ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from an
empty build folder with commit 62916ed, which holds the tie cells of
synthesis, the shorter outline's buffers at the SRAM outputs, the clock
tree changes of runs/clock.rst section 6, and the repair stage's route
in sessions of its own with antenna buffers after the diode rounds. It
started at 04:12 and both outlines had been routed by 06:48. The
stages' own figures (slow setup and fast hold in functional mode, on
placement or global-route estimates up to the route and on the repair
stage's extraction after it):

=====================  ======================  ======================
Stage                  Base outline            Shorter outline
=====================  ======================  ======================
Placement              +0.263 / +0.126 ns      n/a / n/a
Clock tree             +0.479 / +0.032 ns      +0.253 / +0.042 ns
Global route           +0.876 / +0.051 ns      +0.765 / +0.052 ns
Route, repair start    +0.631 / -0.014 ns      +0.286 ns setup
Repair stage end       +1.067 / +0.045 ns      stopped (DPL-0033)
Stage time, route      99.4 min                n/a
=====================  ======================  ======================

The base outline's clock report on its global route gave a clk spread
of 0.284 ns at the slow corner (0.543 ns for signoff-5's tree), with
aclk within 0.001 ns of clk. Its repair stage started from 87 slew
pins, one load pin and 39 antenna nets on the extracted wires, needed
one route try, buffered the one input that the diode rounds left, and
ended with none of them, no router marker and no unrouted net, in 52.9
minutes:

.. code-block:: text

   eco        antenna inputs left by the diodes 1, buffered 1
   eco end    func  slow setup wns    1.067 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.045 ns  tns      0.000 ns
   eco end    slew violators 0  capacitance violators 0  antenna nets 0  drc markers 0  unrouted nets 0
   eco        changed nets 766  route tries 1  run time 52.9 min

The shorter outline started its repair stage with no load violator
(36 in signoff-7), since every SRAM output now drives a buffer beside
its pin, and with 33 slew pins and 42 antenna nets. The repair stage
still split 22 tie loads in each outline, 16 of them on one high net:
synthesis makes one tie cell for each constant net rather than for
each load, so commit 5b06088 splits the ties in the placement stage,
after this run had started.

The shorter outline's repair stage then stopped before its route: its
design-rule repair sized a FIRM SRAM output buffer from buf_4 to buf_8,
and the legaliser could not move it off a tap:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (1).
    sram_output_buffer167 (sky130_fd_sc_hd__buf_8) overlaps TAP_TAPCELL_ROW_689_3181 (sky130_fd_sc_hd__tapvpwrvgnd_1)
   [ERROR DPL-0033] detailed placement checks failed.

Since commit a1641f3 the stage frees a resized cell that an earlier
stage fixed. So signoff-8 judged the base outline alone, and its
shorter-outline judgement and the kept-pin comparison failed on the
missing final database. A rerun of the shorter outline's repair stage
with commit a1641f3's script was started too late in the
session to finish.

.. image:: pictures/signoff-8-base.png
   :width: 280

.. code-block:: text

   SIGNOFF FAIL vsd (not signed off): 24 passed; failed: routing, antenna, drc, clocks,
     electrical, record; not applicable: frozen, rebuilt, levels, faults
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_token0.u_macro/dout1[2] 27.72 fF (at most 27.56)

Routing, antenna, DRC, clocks and record failed only on pending rows of
commit 62916ed that had nothing left to cover. The base outline's one
miss is an SRAM output 0.16 fF over its load; the buffers beside the
SRAM outputs are placed in the shorter outline only.

=============================  ====================  ====================
Figure                         signoff-7 (base)      signoff-8 (base)
=============================  ====================  ====================
Setup, ss                      +0.601 ns             +1.067 ns
Hold, ff                       +0.046 ns             +0.044 ns
Slew pins over                 0                     0
Load pins over                 0                     1 (27.72 fF)
Antenna nets                   2                     0
Clock slew at tt               153.7 ps (9 pins)     149.1 ps
Routing, DRC, LVS              clean                 clean
Cell area (sign-off)           387,742 um2           386,743 um2
Utilization (project)          42.4%                 42.3%
Static IR drop                 0.17% (3.1 mV)        0.17% (3.1 mV)
Power on the workload          112.83 mW             112.64 mW
Port skew, clk / aclk          0.200 / 0.118 ns      0.129 / 0.129 ns
clk spread (project)           0.645 ns              0.349 ns
aclk minus clk mean (project)  -0.020 ns             -0.092 ns
=============================  ====================  ====================

Power and IR drop are estimates on the SRAMs' typical-only models. The
project's scripts on the base final database and netlist pass: the
floorplan check (42.3% of 951,748 um2), the clock report (clk spread
0.349 ns, aclk within 0.092 ns), scan shift on all eight chains and
the four-state run. runs/signoff.csv holds signoff-8's figures of the
base outline and signoff-7's of the shorter one.

Not done in signoff-8: the shorter outline's repair stage and
judgement, the kept-pin comparison and the ``[frozen]`` check on one
run's two final databases, and no ``--release`` run.
