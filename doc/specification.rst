.. ======================================================================
.. specification.rst: decoder function, clocking and floorplan
.. ======================================================================

#######################################
Chimborazo-VSD search decoder datasheet
#######################################

1. Design
=========

The block ``vsd`` is the search decoder of an automotive voice-command
SoC. After the wake word the chip replays the buffered command audio
through its acoustic scorer far faster than real time. For every frame
the scorer streams 1,024 senone scores into the decoder. The decoder
advances every live token of a static HMM network of 1,024 states by one
frame, prunes the network to a programmed number of active groups within
the beam, and reports the frame's best word end. The frame time of this
block therefore sets the response delay of the voice command.

The network is a list of HMM states, four consecutive states forming a
group. State ``s`` belongs to group ``s >> 2`` and is updated by lane
``s & 3``. Four lanes update one group per cycle. Words of the grammar
are chains of states. When a token leaves a word's last state it enters
the first state of every successor word, as listed in the cross-word
fan-out table.

The block is implemented in sky130 (``sky130_fd_sc_hd``) on a 12.0 ns
core clock, with ten OpenRAM 1RW+1R macros. It is one flat level.

1.1 Main figures
----------------

The figures below are those of the implemented design.

========================================  ==========================
Item                                      Value
========================================  ==========================
States, groups                            1,024, 256
Lanes (``LANES``)                         4
Senones per frame                         1,024, four per beat
Token score                               16 bits, larger is better
Core clock ``clk``                        12.0 ns (83.3 MHz)
Register clock ``aclk``                   24.0 ns, ``clk`` / 2
Frame period, fully active                at most 520 + F cycles
SRAM macros                               10
========================================  ==========================

F is the number of fan-out entries read in the frame, record-only
entries included.

The RTL was frozen at commit 36e4ecb. A later change to it needs a
reason from a report, a review or a failing test, given with the
change. Section 9 lists the changes since the freeze.

2. Arithmetic
=============

2.1 Scores
----------

Token scores are unsigned 16-bit log-domain values in which a larger
value is a better path. The value 0 means that the state holds no
token. Senone scores, transition penalties and entry penalties are
8-bit costs that are subtracted.

Two operations are used throughout. Both keep 0 as "no token" and never
wrap.

=================  ===================================================
Operation          Definition
=================  ===================================================
``sub(x, c)``      0 if ``x`` = 0, else ``max(1, x - c)``
``rebase(x)``      0 if ``x`` = 0, else ``min(0xFFFF, x + offset)``
=================  ===================================================

The offset of frame t is ``0xFFFF - best(t-1)``, where ``best(t-1)`` is
the largest next-frame score written in frame t-1, so that the previous
frame's best reads 0xFFFF. The offset is 0 in frame 0 and after a frame
in which no score was written.

2.2 State update
----------------

In frame t every requested group is updated once. For state
``s = 4g + l`` the decoder computes:

.. code-block:: text

   cur(s)  = rebase(token_cur[s])  if active_cur[g]  else 0
   stay    = sub(cur(s), self_penalty[s])
   enter   = sub(cur(s-1), forward_penalty[s-1])
             (0 when s = 0 or state s is word-initial)
   new     = sub(max(stay, enter), senone[t][senone_id[s]])
   value   = new  if new >= floor  else 0
   floor   = max(1, 0xFFFF - 510 - BEAM)

``cur(s-1)`` is taken from group ``(s-1) >> 2`` with its own active bit.
The forward arc from a word-final state is absent by the same rule,
because the state that follows a word-final state is word-initial in
every grammar that the loader accepts (section 4.1). The floor admits
every state that can lie within ``BEAM`` of the frame's best, whatever
that best turns out to be, since one frame costs at most 255 + 255.
The exact beam is applied by the pruning step (section 2.5).

2.3 Word exits and fan-out
--------------------------

A word-final state whose ``cur(s)`` is non-zero exits in frame t with the
exit score ``x = cur(s)``. The exit reads the fan-out list that starts
at the entry index held in the state's forward-penalty field, entry by
entry, up to and including the entry marked last. The entry index wraps
from 255 to 0. Every list must hold a last entry, because a list without
one is read without end and stalls the decoder.

Every exit writes one backpointer record with the frame number, the word
id of its list's first entry, and ``x``. A frame's records are written
in ascending order of the exiting state. Every entry not marked record
only issues a fan-out slot to its target state ``s`` with the entry score
``e = sub(x, entry_penalty)``. The slot then pays the target's acoustic
cost of frame t:

.. code-block:: text

   new    = sub(e, senone[t][senone_id[s]])
   value  = new  if new >= floor  else 0

The entry score is formed from the exit's current score, before the
costs of frame t, so that a path that leaves a word after frame t-1 and
enters its successor in frame t pays only the successor's acoustic cost
for frame t.

2.4 Next-frame tokens
---------------------

Every value computed in frame t for state ``s`` (one from its group, if
the group is requested, and one from each slot that targets it) is
merged by maximum:

.. code-block:: text

   token_next[s]  = max of every value for s in frame t, 0 if none
   active_next[g] = 1 if any token_next[4g + l] is non-zero
   best(t)        = max of every token_next[s]

The result does not depend on the order in which groups and slots reach
a state. A group whose ``active_next`` bit is clear reads as no token
whatever its memory words hold.

2.5 Pruning
-----------

At the end of frame t the groups with ``active_next`` set are pruned to
at most ``MAX_ACTIVE`` groups within the beam. Each group is placed in
one bin by its best score ``b(g) = max over l of token_next[4g + l]``:

.. code-block:: text

   bin(x) = min(31, (0xFFFF - x) >> BIN_SHIFT)

With ``bb = bin(best(t))``, the bins from ``bb`` to
``edge = min(31, bb + (BEAM >> BIN_SHIFT))`` are within the beam. The
limit is ``L = MAX_ACTIVE`` clamped to 1 to 256. Walking from bin 0 up
to ``edge`` and adding the number of groups in each bin, the first bin
at which the running count exceeds L is the cut bin ``c``. Groups in
bins below ``c`` are kept. In bin ``c``, ``L`` less the groups already
kept are admitted: first the best group, then the rest of the bin in
ascending group index. When no bin exceeds L, every group up to
``edge`` is kept. All other groups are cleared.

The best group is the lowest-index group whose ``b(g)`` equals
``best(t)``. It always survives, and exactly ``min(L, groups within
the beam)`` groups stay active. The kept groups form ``active_cur`` of
frame t+1, and their ``token_next`` words become ``token_cur``.

``BIN_SHIFT`` should be chosen so that 31 bins span ``BEAM`` + 510.
With a smaller shift, groups that fall in bin 31 are still counted, and
are within the beam only when ``edge`` is 31.

2.6 Word ends
-------------

Each frame sends one word end on the word-end output: the backpointer
record with the largest score written in that frame. Among equal
scores, the exit from the lowest state index is sent. A frame without
an exit sends its frame number with word id 0 and score 0.

3. Operation
============

3.1 Utterance
-------------

The host loads the network and the fan-out table over AXI4-Lite, sets
the beam, the pruning limit and the start list, and writes the start
bit. The decoder then clears both active-group bitmaps, sets its frame
counter and backpointer count to 0, and raises ``score_ready``.

Frame 0 begins with an exit of score 0xFFFF from the fan-out list at
``START_LIST``. It writes a backpointer record and issues its slots, so
the first words of the grammar enter with ``0xFFFF - entry_penalty``
less their frame-0 acoustic cost. Frame 0 updates no group.

The utterance ends when the host writes the stop bit. The frame whose
first beat has been accepted is completed, and a load whose first beat
has not been accepted is cancelled. The decoder becomes idle
(``STATUS.running`` falls) once the last frame's word end has been
placed in the output, whether or not it has been taken, and its pruning
merge has ended. That is at most 72 ``clk`` cycles after the later of
that placement and the STOP's response. With the output free,
``STATUS.running`` falls at the end of the merge, 72 cycles after the
edge at which the frame's word end enters the output.

3.2 Frame sequence
------------------

A frame has three phases:

1. Score load. The decoder accepts 256 beats, one per cycle while the
   scorer offers them, and writes beat ``w`` into word ``w`` of both
   senone copies.
2. Update. The group scanner issues every requested group in ascending
   order, one per cycle. A group is requested when it or the group
   below it is active (``active_cur | active_cur << 1``). Fan-out slots
   share the issue slot with the groups. Groups go first until four
   slots are waiting or no group is left, because the order changes no
   result (section 2.4) and this order leaves the shortest tail.
3. Frame end. The bitmaps swap, the token half-word parity flips, the
   offset of the next frame is taken from ``best(t)``, and the word end
   is offered.

The next frame's score load starts once every senone read of the frame
has been issued, including those of its last fan-out slots. The write
drain, the pruning merge and the word-end offer overlap that load. The
frame end and its word end do not wait for the next frame's beats.
``FRAMES`` advances at the frame end, and the frame's word end enters
the output at the next ``clk`` edge, or once the output is free. A
frame's update may begin before its last beat has been written, because
its first senone read comes several cycles after the group is issued,
after the last beat has been written.

In a sustained fully active workload, with a beat offered every cycle
and ``word_end_ready`` high, the frame period from one frame's first
accepted beat to the next frame's is at most 520 + F cycles.

3.3 Stalls
----------

The scorer may pause at any beat. The word-end output holds one word
end, and one more waits inside the decoder. The score load of a frame
does not start while the word end of the frame two before it has not
been taken. Frames are counted across utterances, so the first frames
of an utterance also wait for the last word ends of the one before.

3.4 Resets
----------

The block has two reset domains. ``rst_n`` resets the ``clk`` domain:
the decoder, its settings and the clock-domain half of the register
bridge. ``aresetn`` resets the ``aclk`` domain: the AXI4-Lite slave,
its half of the bridge, the interrupt registers and ``irq``. Each reset
is asserted asynchronously and released through its own two-stage
synchroniser. Memory contents are never reset.

A reset of one domain alone acts as follows.

* ``rst_n`` alone ends any utterance. ``score_ready`` and
  ``word_end_valid`` go low, the settings return to their reset values
  and the decoder is idle when the reset ends. ``score_ready`` stays low
  until the host writes the start bit. AXI accesses to ``aclk``
  registers and to unmapped addresses still complete, while accesses to
  every other address wait with their address ready low from the first
  ``clk`` edge after the assertion until the clock domain has left
  reset. An access accepted before the reset waits and is performed
  after it, again if it had already been performed before the reset,
  and its response comes after the reset. An access whose ready was
  raised before ``rst_n`` is asserted, or at that first ``clk`` edge, is
  still taken at the next ``aclk`` edge and counts as accepted before
  the reset. An access whose response is already valid when ``rst_n``
  is asserted has completed. A read of an ``aclk`` register may be
  served ahead of a waiting write. ``IRQ_STATUS.done`` is set if an
  utterance was running.
* ``aresetn`` alone ends any AXI access in progress and clears the
  interrupt registers. The decoder, its settings and the utterance in
  progress are unchanged. A write whose handshake has not taken place
  has no effect. A write whose address and data were accepted before
  the reset may or may not take effect.

Each flag that crosses between the two clocks is a single flip-flop,
reset synchronously by its own domain's synchronised reset, and the
registers that such a flag qualifies (the bridge's command, response
code and read data) have no reset. A reset asserted just before an edge
can therefore leave one flip-flop to settle, but it never loads the
reset value into part of a group and the data into the rest, and each
crossing stays a timed path. The bridge's ``aclk`` half takes the
acknowledge of an access only while the ``clk`` domain's synchronised
reset is high, so that an access that ``rst_n`` meets before its
response is not answered. That is the one path from a reset into the
other domain, and the response valid flag is the one flip-flop that
samples it. In ``test_mode`` the synchronisers are bypassed and both
resets come from the pins.

4. Memories
===========

4.1 Record formats
------------------

The network has one 32-bit record per state.

========  ============================================================
Bits      Field
========  ============================================================
9:0       senone id
17:10     self-loop penalty
25:18     forward penalty, or the fan-out entry index in a word-final
          state
26        word-initial
27        word-final
31:28     0
========  ============================================================

A state that follows a word-final state must be word-initial, and state
0 must be word-initial.

The fan-out table has 256 entries of 32 bits.

========  ============================================================
Bits      Field
========  ============================================================
9:0       target state
17:10     entry penalty
24:18     word id of the exiting word
25        last entry of the list
26        record only, no slot
31:27     0
========  ============================================================

A backpointer record and a word end have the same format.

========  ============================================================
Bits      Field
========  ============================================================
31:23     frame number modulo 512
22:16     word id
15:0      exit score
========  ============================================================

4.2 Macros
----------

The ten macros are used as follows. Lane ``l`` works on state
``4g + l``.

============================  =========  ===================================
Instance                      Macro      Contents
============================  =========  ===================================
``u_net0``, ``u_net1``        512 x 32   records of lanes 0-1 and 2-3, word
                                         ``2g + (l & 1)``
``u_token0`` to ``u_token3``  256 x 32   lane ``l`` tokens, word ``g``, one
                                         half-word per frame parity
``u_senone0``, ``u_senone1``  256 x 32   senone ``4w + k`` in byte ``k`` of
                                         word ``w``, two copies
``u_fanout``                  256 x 32   fan-out table
``u_backptr``                 512 x 32   backpointer ring
============================  =========  ===================================

In frame parity p the current token is half ``p`` (bits 15:0 for p = 0)
and the next token is the other half, written with a two-byte mask.

5. Clocking
===========

======  =========  =========  ==========================================
Clock   func       shift      Notes
======  =========  =========  ==========================================
clk     12.0 ns    40.0 ns    core clock
aclk    24.0 ns    40.0 ns    divided from ``clk`` outside the block
======  =========  =========  ==========================================

``aclk`` is synchronous to ``clk``. Its rising edges coincide with every
other rising edge of ``clk`` at the pins, so every transfer between the
domains is a timed path with no synchroniser. In shift mode both clocks
come from the tester in phase.

Each clock pin drives a clkbuf_16 beside it, with a clkbuf_16 repeater
at least every 400 um of trunk up to the root of its tree. Below the
root, a tree buffer is a clkbuf_16 only where its net is longer than
300 um or has more than 12 loads, and a clkbuf_8 or clkbuf_4 elsewhere.
Leaf clusters hold up to 12 registers within 45 um. A row clock gate
with up to 12 registers within 80 um (60 um for more than six) is a
sdlclkp_4 and drives them with no tree or delay buffer below it. Each SRAM clock pin has a
clkbuf_4 of its own beside its macro, so that no leaf spans two macros.
No ``clk`` tree buffer below the trunk drives a load further than
400 um: further loads take a clkbuf_16 of their own beside it, fed
from its input, with one more at most every 800 um on the way.

The tree is balanced at its gates, SRAM leaves and register leaves
rather than at the tree builder's sinks. Each such point whose sinks
arrive more than 0.08 ns before the arrival that 49 points in 50
reach takes a clock delay cell sized to its gap, with no dummy loads.
A point that arrives more than 0.08 ns after it is moved one level up
the tree, onto the net that feeds its driver, and takes a delay cell
in the next pass if it then arrives early.
``aclk`` takes delay cells at its pin until its mean arrival is within
0.1 ns of that of ``clk``. Clock wires are estimated on met3 for
horizontal and met4 for vertical runs, as they are routed, because an
estimate on met3 alone balanced ``clk`` 0.47 ns later than its routes.
The clock cells keep their places through the repair at global route,
so that the incremental global route leaves their nets on met3 and
met4. On the routed database, a leaf whose clock pins read over
140 ps at the typical corner, against the sign-off limit of 150 ps,
takes the next clkbuf with twice the drive in the free sites beside it,
and its nets are routed again.

6. Test
=======

Every flip-flop is a scan flip-flop. Chains 0 to 6 hold ``clk``
flip-flops and chain 7 the ``aclk`` flip-flops, so no chain mixes
clocks. Clock gates take their test enable from ``scan_en``.

============  =========  =========================================
Mode          test_mode  scan_en
============  =========  =========================================
func          0          0
capture       1          0
shift         1          1
============  =========  =========================================

In capture mode the decoder works as in func mode, except that both
resets come straight from their pins, so a domain leaves reset one
cycle earlier. The shift mode's constraints leave ``scan_en`` free, so
that the enable tree to every scan flip-flop and clock gate is timed at
the shift period against the scan ports' budget of 6.0 ns.

7. Floorplan
============

The die is a rectangle whose west side is 1.5 times its south side. The
macros stand in two columns of five rows, the 512 x 32 macros in the
west column and the 256 x 32 macros flush with the core's east edge. A
strip between the columns holds the interfaces, the control, the group
scanner, the pruning merge and the lane arithmetic, so that the wires of
both columns reach it through half a band. The bands between macro rows
keep a few rows of cells in their middle for the buffers and capture
registers at the SRAM data pins, and are otherwise routing channels. A
corridor along the west edge holds the west pins' buffers and carries
their wires and the west column's port 1 address to the bands.

=====  ======================  ==================  ========================
Row    Macros, west to east    Orientation         Port facing the band
=====  ======================  ==================  ========================
1      u_token0, u_token1      MY, R0              port 1 faces band 1
2      u_net0, u_senone0       MY, R0              port 0 faces band 1
3      u_backptr, u_fanout     MY, R0              port 0 faces band 2
4      u_net1, u_senone1       R180, MX            port 0 faces band 4
5      u_token2, u_token3      R180, MX            port 1 faces band 4
=====  ======================  ==================  ========================

The west column is mirrored so that the port 0 address pins of every
macro face the strip. The width is the sum of the corridor, the two
macro columns, their keep-outs and the strip, and the height follows
from the aspect ratio. The strip's width is derived by the floorplan
script, not typed in. It is the narrowest, in steps of a site, at which
the expected routed cell area fills no more than 43% of the base
outline's placeable area and the shorter outline's north channel keeps
28 um. The die must stay within the specification's ceiling of
3,930,000 um2. The placeable area is the strip over the core's height,
the band rows across both columns, and the corridor's rows beside rows
2 to 4, and the script checks that the keep-outs it draws leave exactly
that area. The expected routed cell area, 394,022 um2, is the sign-off
cell area of signoff-9's base outline with its taps. At that area the
utilization target decides the strip, and the base outline is expected
at 42.9%. The table gives the resulting sizes.

==========================  ==========  ==========================================
Item                        Size (um)   Derivation
==========================  ==========  ==========================================
Corridor                    30.36       west pins' buffers and wires
Strip                       360.54      interface, control and lane logic
Keep-out, side edges        14.26       no row under 14 um beside a macro
Bands 1 and 4               48          3 rows of cells in the middle
Band 2                      56          3 rows of cells in the middle
Band 3                      58          2 rows, port 1 edges and AXI wires
South channel               30          routing only, write-only ports
North channel               81.30       32.34 in the shorter outline
Die, base outline           1,602.54    by 2,404.48 (3,853,275 um2)
Die, shorter outline        1,602.54    by 2,355.52, 2% off the north edge
Placeable area              918,130     900,478 in the shorter outline
==========================  ==========  ==========================================

The shorter outline takes 2% of the base die's height off the north
edge, 48.09 um, snapped up to 18 rows (48.96 um). Its die keeps the base
width, so the west, south and east edges and every pin on them stay
where they are, and the design has no north pin. Both outlines stack
the macro rows alike from the south edge, so no macro moves, and the
cut is taken from the north channel alone. The band rows hold the
buffers at the SRAM pins. In signoff-9 the base outline kept 23 band
rows against the shorter outline's 11, and its routed cells filled only
41.3% of the larger placeable area, so the base outline's extra height
now goes into its north channel, which is routing only.

Every SRAM's top edge lies 0.8 um above a multiple of 6.9 um, so a band
can be up to 6.9 um taller than listed, and the north channel takes the
height that is left.

Utilization is the standard-cell area, taps included and fill and decap
excluded, over the core less the macros and their keep-outs. The
specification's targets are 43% in the base outline and at most 48% in
the shorter one. The records of the runs give the figures.

8. Release 1.1
==============

Release 1.1 adds a second interrupt source, the frame end, so that
software can follow the decoder frame by frame without polling
``FRAMES``. Release 1.0 has only the ``done`` source, and its ``ID``
reads 0x5653_4401. Every port, pin, ``FRAMES``, the word-end stream
and the throughput are those of release 1.0.

8.1 Frame interrupt
-------------------

``IRQ_STATUS.frame`` (bit 1) is set at every frame end, whether or not
the frame sent a word end. It is set at the first ``aclk`` edge after
the ``clk`` edge at which ``FRAMES`` advances, which is one or two
``clk`` cycles later. It is cleared by writing 1 to bit 1.
``IRQ_ENABLE`` bit 1 enables the source. ``irq`` is a register output
that follows the status and enable bits one ``aclk`` cycle later. The
table gives the rules.

==============================  ============================================
Case                            Outcome
==============================  ============================================
Frame end                       ``frame`` set; it is counted once for every
                                step of ``FRAMES``
Frame end and a write of 1 to   ``frame`` stays set when the write acts at
bit 1 in one ``aclk`` cycle     the edge that sets ``frame``
Write of 1 to bit 1             ``frame`` cleared, ``done`` unchanged
Write of 1 to bit 0             ``done`` cleared, ``frame`` unchanged
``irq``                         (``done`` and enable bit 0) or (``frame``
                                and enable bit 1), registered
``ID``                          0x5653_4402
==============================  ============================================

8.2 Crossing of the frame end
-----------------------------

The frame end is a one-cycle event of the ``clk`` domain. It reaches
the ``aclk`` domain as ``done`` does, as a level that the ``aclk`` side
samples and compares with its previous sample. The ``clk`` side holds
``frame_toggle``, which is inverted at every frame end. The ``aclk``
side holds ``frame_seen``, which takes ``frame_toggle`` at every
``aclk`` edge, and it sees a frame end wherever the two differ. The
paths are timed, because ``aclk`` is ``clk`` divided by two in phase and
every ``aclk`` edge falls on a ``clk`` edge.

No frame end is lost, because two frame ends are at least 256 ``clk``
cycles apart, the next frame's score load, and ``frame_toggle`` holds
its value from one to the next, so the next ``aclk`` edge, at most two
``clk`` cycles later, samples the change. The toggle would lose a frame
end only if two fell within two ``clk`` cycles. None is counted twice, because ``frame_seen`` equals
``frame_toggle`` from that edge until the next frame end.

8.3 Resets
----------

The new bits follow the reset rules of section 3.4.

* ``aresetn`` alone clears ``IRQ_STATUS.frame`` and ``IRQ_ENABLE`` bit
  1, which stay clear while the ``aclk`` domain is in reset. A frame end
  whose toggle change the ``aclk`` domain first samples after the reset
  sets ``frame``, and one sampled during the reset is dropped.
  ``frame_seen`` has no reset and follows ``frame_toggle`` through the
  reset, so no stale difference remains when the reset ends.
* ``rst_n`` alone never sets ``frame``. A frame cut by the reset is not
  a frame end, because the frame sequencer is reset at once and
  ``FRAMES`` does not advance. ``frame_toggle`` is cleared by the reset
  one ``clk`` cycle late, at the second ``clk`` edge of the reset, and
  ``frame_armed``, a copy of the bridge's ``clk_ready`` one ``clk``
  cycle later, masks the comparison from the third edge of the reset
  until the second edge after it. A frame end in the last cycle before
  the reset is therefore still seen at the first or second edge of the
  reset, one of which is an ``aclk`` edge, and the clear of the toggle is
  never taken for a frame end. The reset synchroniser holds the domain
  in reset for at least two ``clk`` edges, so ``frame_armed`` stays low
  across at least one ``aclk`` edge, at which ``frame_seen`` takes the
  cleared toggle.
* When ``rst_n`` is asserted inside the ``clk`` cycle of a frame end,
  the outcome is free. The sequencer is reset at once and ``FRAMES``
  does not advance, but the frame end can still reach the toggle before
  the edge, so ``frame`` may or may not be set.
* In ``test_mode`` the resets come from the pins, and the rules above
  hold for a reset of at least two ``clk`` cycles.

``frame_toggle`` and ``frame_armed`` change only on ``clk`` edges and
``frame_seen`` only on ``aclk`` edges, so the crossing stays a timed
path, as section 3.4 requires of every crossing flip-flop.

8.4 Build
---------

Release 1.1 was first built as an ECO on release 1.0's routed databases:
the patch ``eco/release-1.1.patch`` to the RTL and testbench, the script
``eco/eco.tcl`` on each outline's final database, and the sign-off
configurations under ``eco/``. They run at commit 04e3a4b with ``make
eco-signoff``, and the release record of runs eco11-1 to eco11-7 gives
the results. From release 1.2 the frame interrupt stands in the RTL and
both outlines are laid out from its netlist, so the ECO is no longer
part of the build.

9. Release 1.2
==============

Release 1.2 lays both outlines out anew from one netlist, with the
frame interrupt of release 1.1 in the RTL and the changes below. Every
port, pin position, register, ``ID``, ``FRAMES``, the word-end stream
and the throughput are those of release 1.1. A bridge access to a
``clk`` register or window takes one ``aclk`` cycle more than before,
because its ``clk`` half starts only after the handshake.

The changes to the RTL since the freeze are listed below with their
reasons.

=======  ==========================================  ==========================================
Release  Change                                      Reason
=======  ==========================================  ==========================================
1.1      Frame interrupt (section 8)                 new function, reviewed as DR-20 to DR-24
1.2      The next score load waits only for the      the ``control`` run: after one of two
         word end of the frame two before it         waiting word ends was taken, frame 2 did
         (section 3.3)                               not load
1.2      A write acts at its handshake, in the       the ``reset_bus`` run: a write that
         bridge and in the interrupt registers       ``aresetn`` withdrew before its handshake
         (sections 3.4 and 8.1)                      took effect; the ``frame_irq`` run:
                                                     ``irq`` moved at the handshake edge
1.2      An access that ``rst_n`` meets before its   the ``reset_core`` run: a BEAM write was
         response is performed again after the       answered OKAY during the reset and read
         reset (section 3.4)                         0x0400 after it
1.2      Crossing flags are single flip-flops and    the project's reset split check (``make
         the registers they qualify have no reset    reset-split``): a reset reaching part of
         (section 3.4)                               the bridge's request turned a table write
                                                     into a START
=======  ==========================================  ==========================================

The shift mode's constraints also changed: ``scan_en`` is no longer held
at 1 there, because with it held in both modes no path from it was
timed (section 6).
