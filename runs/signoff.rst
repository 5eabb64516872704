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

A repair stage on the routed database (``flow/eco.tcl``, section 4)
takes the setup path, the load and slew misses and the SRAM-input
antennas. The chain ends and the clock tree need a new placement and
tree, and are listed as open.
