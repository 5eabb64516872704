.. ======================================================================
.. design_review.rst: findings against the decoder plan
.. ======================================================================

##################
Plan review record
##################

1. Scope
========

The plan was reviewed before design work against the requirements
alone. Each finding below was shown with a concrete failing case. The
first table holds the findings of the first round (DR-1 to DR-11). The
second holds six cases from a second reading of the plan (DR-12 to
DR-17), each of which held against the plan as first written. The third
holds the change to the floorplan that the trial runs called for
(DR-18), and a fault of the plan for the shorter outline that its first
sign-off run showed (DR-19). The last two hold the review of release
1.1 (DR-20 to DR-24) and the faults mended in release 1.2 (DR-25 to
DR-29).

The "covered by" column names the testbench run (``+test=NAME``) or the
flow run that shows the fix.

2. First round
==============

The findings of the first round are listed below.

=====  ========  ================================================  ================================================  ==============================
Id     Severity  Failing case                                      Fix                                               Covered by
=====  ========  ================================================  ================================================  ==============================
DR-1   serious   Pruning counted states against a limit on         Each group is counted once, in the lane and bin   ``prune`` (MAX_ACTIVE 1, a
                 groups. MAX_ACTIVE 64 with 40 live groups in bin  of its best score, and moved when an item raises  value inside one bin, 256),
                 0 cleared every group, and 256 kept only 64.      it. The merge keeps whole bins, then admits the   checked against the model
                                                                   cut bin's groups up to the limit.
DR-2   serious   The token read-modify-write window is five items  Every item compares its group with every write    ``rmw``, distances 1 to 8
                 deep, but only a slot behind a slot was           still pending and takes the newest match.
                 bypassed. A group five cycles after a slot lost
                 the slot's entry.
DR-3   serious   Beam and limit sat in ``aclk`` registers, so an   Settings are ``clk`` registers that only          ``reset_bus``
                 ``aresetn`` pulse changed them mid-utterance.     ``rst_n`` resets.
DR-4   serious   The SRAM supply rings are framed by met4          met5 straps at the top's pitch cross every macro  ``check_power_grid`` in the
                 blockage, so met4 straps cannot reach them, and   and drop onto its ring by via4.                   power-grid stage, on both
                 rings fed by their own pins fail                                                                    outlines
                 ``check_power_grid``.
DR-5   serious   Five macro rows leave about 295 um for six gaps   The bands hold only pin buffers, capture and      trial placement and global
                 (250 um in the shorter outline), too little for   address registers. Lane logic sits in the strip,  route of both outlines
                 the lane logic.                                   which stands between the columns (DR-18).         (short-groute-6 first)
DR-6   minor     Bins measured from the previous best left bins    Bins span the beam plus the largest one-frame     ``cost``
                 0 to 8 empty with a large step cost.              cost of 510, and the beam edge is placed from
                                                                   the bin of the frame's best.
DR-7   minor     The frame budget was 544 + F cycles against       The next load starts once the last senone read    ``workload``, figure
                 512 + F.                                          is issued and the rest overlaps it.               ``frame_cycles``
DR-8   minor     An ``rst_n`` pulse in mid-frame made the next     ``score_ready`` stays low until the start bit,    ``reset_core``
                 beat the first of a new frame.                    and the scorer restarts at a frame boundary.
DR-9   minor     A read of the backpointer word being written has  The read waits one cycle and returns the new      ``backptr``
                 no defined result.                                record.
DR-10  minor     ``wmask0`` carries the same 0.04 ns slew limit    Every pin with the limit is listed as a macro     sign-off ``electrical`` and
                 as ``addr0`` and ``addr1``.                       pin with its reason.                              ``sdc``
DR-11  minor     The strip and the widest row left 67 um of the    Every keep-out edge keeps at least 14 um, and     floorplan check and
                 core width for four side keep-outs.               the strip is sized to fit (360 um, DR-18).        ``check_placement``
=====  ========  ================================================  ================================================  ==============================

3. Second reading
=================

The cases of the second reading are listed below.

=====  ========  ================================================  ================================================  ==============================
Id     Severity  Failing case                                      Fix                                               Covered by
=====  ========  ================================================  ================================================  ==============================
DR-12  serious   An entry score formed from the exit's new score   The entry score is formed from the exit's         model self-check, every case
                 paid the frame's acoustic cost twice at every     rebased current score, before the frame's costs.  against the model
                 word boundary (65,485 where 65,525 is right).
DR-13  serious   Slots of the last group's exit read their         The next score load waits until the last slot's   ``workload``, ``rmw``
                 senone after the next frame's first beats had     senone read is issued. Exits are found from the
                 overwritten it.                                   current token in S, so the wait is short.
DR-14  serious   Two slots six cycles apart on one token word:     Every write stays in the bypass until it lands.   ``rmw``, distances 1 to 8
                 the second read the word on the edge that the     A write that would land on the edge on which a
                 first wrote it, outside the bypass.               later item reads that word is dropped, because
                                                                   that item takes the value from the bypass and
                                                                   writes one at least as high.
DR-15  serious   MAX_ACTIVE 1 with two groups in bin 0 kept the    The best group is registered and admitted first,  ``prune``, model self-check
                 lower-index group and cleared the best one.       then the cut bin in index order.
DR-16  serious   ``aresetn`` alone cleared the bridge's data       Every flip-flop whose output crosses between the  ``reset_bus``, ``reset_core``
                 flip-flops while its request still read 1 at      clocks is reset synchronously by its own domain,
                 ``clk``, writing a corrupt setting.               so it changes only on its own clock edge.
DR-17  serious   A settings write during ``rst_n`` completed with  Accesses to every ``clk`` register and window     ``reset_core``
                 OKAY while the register behind it was in reset.   wait with the address ready low until the clock
                                                                   domain leaves reset.
=====  ========  ================================================  ================================================  ==============================

4. Trial runs
=============

The trial placements and global routes showed one fault of the plan's
floorplan, and the first sign-off run of the shorter outline one fault
of its plan. Both are listed below with the change made or planned.

=====  ========  ================================================  ================================================  ==============================
Id     Severity  Failing case                                      Fix                                               Covered by
=====  ========  ================================================  ================================================  ==============================
DR-18  serious   With the strip along the west edge, every wire    The strip stands between the macro columns, and   runs short-groute-2 to
                 between the lanes and the east column crossed a   the west column is mirrored so that its port 0    base-groute-2 (west strip),
                 band of the west column. Global routing           addresses face the strip. Bands keep a few rows   runs in the record "Strip
                 overflowed at every size tried: 10,257 at         for pin buffers and capture registers and are     between the macro columns"
                 1,658 x 2,437 um, and 647 at 22.8% utilization    otherwise routing channels inside the macros'
                 after the clock tree, against the 43% that the    keep-outs of 14 um or more. The die is
                 specification asks.                               1,602 x 2,402 um.
DR-19  serious   The plan holds the shorter outline to the base    The shorter outline is to take the base           not built yet; the miss stands
                 netlist, but each outline stitched its scan       outline's stitched netlist and chain order, and   in the pending list as
                 chains by its own placement and sized its own     its repair is to leave register cells as the      ``vsd_short:frozen:logic``
                 registers. The sign-off comparison of the two     base outline has them, sizing and buffering
                 final databases found 6,450 registers with        combinational cells only.
                 another cell or scan input (run signoff-2).
=====  ========  ================================================  ================================================  ==============================

5. Release 1.1
==============

The change of release 1.1 and its ECO plan (specification, section 8)
were reviewed in the same way, and the faults shown are listed below.

=====  ========  ================================================  ================================================  ==============================
Id     Severity  Failing case                                      Fix                                               Covered by
=====  ========  ================================================  ================================================  ==============================
DR-20  serious   The 6,824 ``clk`` flip-flops make chain 0 974     At least one of the two new ``clk`` flip-flops    ``scan shift`` on both ECO
                 long and chains 1 to 6 975 long, and the scan     joins chain 0, ahead of the chain 0 flip-flop     netlists
                 shift script fails when two ``clk`` chains        nearest to it, and the other joins the chain of
                 differ by more than one. Stitched ahead of their  its nearest flip-flop. The new cells are placed
                 nearest flip-flops, ``frame_toggle`` and          before they are stitched and clocked, because
                 ``frame_armed`` join the chains of ``drain_q``    step 3 measures the nearest flip-flop and leaf
                 and ``clk_ready`` (3 and 4 in the quick           buffer from cells that step 4 has not yet
                 placement of the base outline). The chains then   placed.
                 hold 974 and 976, and the chain check fails.
DR-21  serious   The four-state script reads the released          The netlist checks of release 1.1 take their      ``four-state`` on both ECO
                 four-state testbench, which expects the ID        testbenches from the patched copy, for example    netlists
                 0x5653_4401, also on the ECO netlist, because     by running the four-state script from that copy.
                 the patch changes only the copy. With the ID of   Release 1.0 keeps its own testbench.
                 release 1.1 the testbench reads 0x5653_4402 with
                 OKAY and no unknown value, and gives FOUR STATE
                 FAIL.
DR-22  minor     An ``aclk`` register changes only on an ``aclk``  The specification sets ``frame`` at the first     ``frame_irq``, clear and event
                 edge, one or two ``clk`` cycles after the edge    ``aclk`` edge after the edge at which ``FRAMES``  with the frame end at both
                 at which ``FRAMES`` advances. With the frame end  advances, gives the collision rule for the        phases of ``aclk``
                 at edge 35, an ``aclk`` edge, ``frame_seen``      ``aclk`` cycle that ends there, and raises
                 samples the old toggle at 35 and ``frame`` is     ``irq`` one ``aclk`` cycle after that edge.
                 set at 37. A write of 1 to bit 1 in the ``aclk``
                 cycle from 35 to 37, one cycle after the frame
                 end, leaves ``frame`` set where the
                 specification clears it, and ``irq`` rises at 39
                 rather than 37.
DR-23  minor     A frame end's ``clk`` cycle ends at edge R1,      The specification leaves the outcome free for a   ``reset_core``, with ``rst_n``
                 which is not an ``aclk`` edge, and ``rst_n``      frame end in whose own ``clk`` cycle ``rst_n``    kept out of the frame end's
                 falls 0.1 ns before R1. ``FRAMES`` is reset at    falls, as it does for a write cut by              own cycle
                 once and never advances, and ``clk_ready``,       ``aresetn``. The rules for the other cases stay
                 whose D is the synchronised reset, is cleared at  as written.
                 R1. ``frame_end`` reaches the D of
                 ``frame_toggle`` about 0.5 ns after the reset,
                 through ``drain_q`` and two gates, so the toggle
                 still inverts at R1. ``frame_armed`` stays high
                 until R2, an ``aclk`` edge, and ``frame`` is set
                 at R2 for a frame that the reset cut.
DR-24  minor     The case against a lost frame end rests on frame  The specification bounds the spacing by the 256   ``frame_irq``, also on
                 ends at least 512 ``clk`` cycles apart, but only  beats of a score load. The design needs no        ``prune_one``
                 the 256 beats of the next frame's score load      change, because the toggle loses a frame end
                 bound them. In ``prune_one`` (MAX_ACTIVE 1) the   only when two fall within two ``clk`` cycles.
                 first two frame ends are 262 cycles apart.
=====  ========  ================================================  ================================================  ==============================

6. Release 1.2
==============

The faults below were found in release 1.1 after its sign-off, each
with its failing case, and release 1.2 mends them (specification,
section 9). DR-28 replaces the fix of DR-16.

=====  ========  ================================================  ================================================  ==============================
Id     Severity  Failing case                                      Fix                                               Covered by
=====  ========  ================================================  ================================================  ==============================
DR-25  serious   START with ``word_end_ready`` low. Frames 0 and   Once the frame before has ended, the next load    ``control``
                 1 load, the sink takes frame 0's word end and     starts unless the output and the waiting place
                 then holds ready low. Frame 2 did not load        are both full. While its word end is still to
                 20,000 cycles later, one frame earlier than the   come, both must be empty as before.
                 specification allows.
DR-26  serious   A write offered before the choosing edge, then    The bridge's request rises at the handshake,      ``reset_bus``, ``frame_irq``
                 ``aresetn`` 1 ns after that edge. The master      not at the choice, and the interrupt registers
                 drops VALID and the handshake never takes place,  take writes at the handshake, so ``irq`` follows
                 but the ``clk`` half wrote 0x00FF_00F0 to         them one ``aclk`` cycle later.
                 network word 0x1D30. ``irq`` moved at the
                 handshake edge of each ``IRQ_ENABLE`` write.
DR-27  serious   A BEAM write performed at the ``clk`` edge after  The ``aclk`` half takes the acknowledge only      ``reset_core``
                 the choice, then ``rst_n`` 4 ns later. The        while the ``clk`` domain's synchronised reset is
                 handshake came at the next ``aclk`` edge with     high, the response valid flag alone samples it,
                 OKAY, during the reset, and BEAM read 0x0400      and the request falls only after the response is
                 after it. A START answered this way never         valid. The cut access is performed again after
                 started an utterance.                             the reset.
DR-28  serious   ``aresetn`` alone a few hundred ps before the     Each crossing flag is one flip-flop, and the      ``make reset-split``
                 edge that loads a write of network state 1. With  registers that it qualifies have no reset, so a
                 ``request_address[10]`` reset and the other       reset near an edge leaves at most one flip-flop
                 request bits loaded, the write went to CONTROL    to settle. The request rises only at a
                 and started the decoder.                          handshake, which the reset withdraws.
DR-29  minor     ``scan_en`` was held by case analysis in both     The shift mode leaves ``scan_en`` free, so its    sign-off timing of the shift
                 modes, so no path from it was timed and its       paths are timed at the shift period.              mode in both outlines
                 6.0 ns budget applied to nothing.
=====  ========  ================================================  ================================================  ==============================
