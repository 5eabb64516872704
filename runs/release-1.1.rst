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

The script makes 32 cells from the specification's plan: five scan
flip-flops, the write decode beside the released one at the west edge,
the read decode at the read data registers, and one gate at each changed
D pin. The new flip-flops go into the chains of their own clocks. Chain
0 was the shortest ``clk`` chain (974 against 975), so
``frame_toggle`` joined it. ``frame_armed`` joined chain 4, and the three
``aclk`` flip-flops chain 7 (95 to 98). Repairs then add buffers and
delay cells as section 8.4 of the specification gives them.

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
            their global-route estimates and got buffers in front Inputs that the diodes leave get a buffer, as in
            of the new loads. After the route 16 nets broke the   the flow's repair stage.
            antenna rule, and 5 after two diode rounds, all on
            long new nets.
eco11-5     ``frame_toggle`` beside ``clk_ready`` lengthened the  The toggle and its gates stand at the frame end's
            ``frame_end`` net by 370 um, and setup fell from      driver.
            +0.994 to +0.284 ns on global-route parasitics.
eco11-6     Jumpers from ``repair_antennas -jumper_only``, as     Jumpers are left out; the diode rounds and antenna
            the flow's global-route stage makes them, acted on    buffers remain.
            the routed database's 404 nets within the margin,
            and the detailed route stood at 13,515 violations.
==========  ====================================================  ====================================================
