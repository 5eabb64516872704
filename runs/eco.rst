.. ======================================================================
.. eco.rst: incremental repair stage on the routed database
.. ======================================================================

##########################################
Incremental repair on the routed database
##########################################

1. Cause
========

The repair stage of runs base-eco-8 and short-eco-8 took every signal
wire off and routed the whole design again (81 and 91 minutes). It
sized and buffered new nets on placement estimates, and the reroute
then gave them their real length, so base setup went from -0.091 to
-2.017 ns (a clkbuf_1 wire buffer on ``axi_awaddr[4]`` cost 2.79 ns).
The full reroute had been chosen because a first version, which took
off only the changed nets' wires, stopped in the router on nets that
the repair had not touched::

   [ERROR DRT-1010] Unsupported non-orthogonal wire ...

The stage now repairs on the extracted wires, gives new and rewired
nets an incremental global route and times them on it, takes off only
the wires of changed nets, and routes those incrementally. It fails
instead of writing ``5_eco.odb`` when the result is worse than the
routed database it read.

2. Runs
=======

Every run below used OpenROAD 26Q2 at three threads (base-eco-12 at
one) in a scratch folder, on databases copied from the sign-off run in
progress, with the stage script of this record. base-eco-10 ran it
before the two report files of its figures were added.

==============  ====================================================  ==============================
Run             What                                                  Database
==============  ====================================================  ==============================
base-eco-9      extraction and the router in one session              base ``5_route_first.odb``
base-eco-10     the stage, stopped in its first antenna round         base ``5_route_first.odb``
base-eco-11     the stage                                             base ``5_route.odb``
base-eco-12     the stage's check on a copy made worse by hand        base ``5_route.odb``
==============  ====================================================  ==============================

3. Router stop on kept wires
============================

Two causes were possible: cells that the legaliser moved under wires
that were kept, and the wires themselves. The legaliser was checked
first. The stage locks every cell that the repair left alone, except
the tie cells, and compares every cell's master, location and
orientation with a snapshot taken before the repair. Every net on a
cell that differs loses its wires. In base-eco-11 the legaliser moved
one unchanged cell, the tie cell ``_24833_`` (conb_1, 33 loads on
``_00419_``), and its net was rerouted with the others. No kept wire
ended on a moved cell.

The wires were then checked in base-eco-9, which changed nothing in
the design. The routed database held 1,302 nets whose wires contain an
extended point, all written by the router itself. Extraction left that
number unchanged, but it rewrote all 2,000 wires sampled: the router
writes each segment as a path of its own, and extraction orders them
into trees joined at junctions and pins. The router started on these
wires in the same session and stopped at its first iteration:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(106.26, 501.5) end=(106.63, 502.49), layer met4 on net macro_input_net_15510879
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(243.8, 113.09) end=(240.58, 113.22), layer met3 on net net11269

There were 85 such errors on 77 nets, 42 of them the SRAM input nets
of the global-route stage. Of the 77, 76 carry an extended point,
against 3% of all nets. The router thus misreads a reordered wire
around an extended point. A wire that it wrote itself reads back
correctly, since the route stage's antenna rounds reroute on them.

The previous version of the stage took off every wire with an extended
point after extraction, which was 1,297 nets on the sign-off run's
``5_route.odb``, against 77 that fail. The stage now has the routed
database extracted by a second session of the same script, which
writes the SPEF files and exits, so the routing session never extracts
before it routes. In base-eco-10 and base-eco-11 the router read every
kept wire without an error.

4. Stage
========

The stage runs these steps in order.

1. A second session extracts the routed database at each corner with
   its own rules (maximum, minimum, nominal). This session reads the
   three SPEF files and measures the starting figures.
2. A buffer goes in front of each SRAM input whose net still breaks the
   antenna rule.
3. Design rules are repaired, with new nets on placement estimates, and
   setup is repaired by sizing only (no buffering and no cloning), then
   hold, in functional and shift modes.
4. New and resized cells are legalised with every other cell locked.
5. Each net with a new, removed, resized or moved cell, and each net
   whose pins changed, loses its wires. The nets changed in this way
   are routed by incremental global route.
6. Nets whose pins changed are timed on their global-route parasitics,
   and every other net keeps its extracted parasitics, in one SPEF file
   per corner. Nets on a resized or slightly moved cell keep their
   extraction because the estimate leaves out coupling.
7. Setup is repaired by sizing and hold by buffers at the loads, on
   those parasitics, in both modes. Steps 4 to 6 follow again.
8. The changed nets are routed in detail, followed by up to two antenna
   rounds as in the route stage.
9. The result is extracted and measured again. The stage fails if any
   slack ends negative and below its starting value, or if the count of
   slew or capacitance violators, antenna nets or router markers has
   grown. The database is then written as ``5_eco_worse.odb`` for
   study, and ``5_eco.odb`` is not written.

The starting router markers are read from the route stage's report,
which the router writes even when it is empty.

Resizer and global router behaviour met on the way, on the sign-off
run's databases:

- ``repair_timing`` switches the parasitics source to the detailed
  route whenever every net has wires, so on the routed database it
  sizes on the extracted SPEF and gives new nets no wire at all.
- ``repair_design`` on the routed database stopped with RSZ-0074 when
  the source was the global route, and crashed (signal 11 in
  ``GlobalRouter::getPinGridPositions``) when it was the detailed route
  without an incremental global route open. It runs on placement
  estimates.
- The global router finds the guides in the database after
  ``read_db``, so ``global_route -start_incremental`` works on the
  routed database.
- ``estimate_parasitics -global_routing -spef_file`` writes one file per
  corner, in pF and kohm, while extraction writes pF and ohm with a name
  map. On ``5_groute.odb`` the estimate gave +0.185 ns setup in memory
  and +0.212 ns read back from its own SPEF.
- ``insert_buffer`` appends a number to the buffer and net names it is
  given.

5. Figures
==========

Run base-eco-11 read the sign-off run's ``5_route.odb`` (route stage:
no router markers, 26 antenna nets after two rounds). The first repair
resized 2 cells and put 4 buffers on 10 nets, and found no setup or
hold miss. No SRAM input net broke the antenna rule any more, so no
macro buffer went in:

.. code-block:: text

   [INFO RSZ-0034] Found 7 slew violations.
   [INFO RSZ-0036] Found 7 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 4 buffers in 10 nets.
   eco first  changed nets 14, wires taken off 10, unchanged cells moved 1 _24833_
   eco second changed nets 0, wires taken off 0, unchanged cells moved 0
   [INFO DRT-0199]   Number of violations = 301.       (first iteration)
   [INFO DRT-0199]   Number of violations = 0.         (fourth)
   [INFO ANT-0002] Found 27 net violations.

The flow's own extraction and timer gave these figures before and after
the stage (slack in ns, worst first and total negative in brackets).

==========================  ==============  =========================
Figure                      Start           End
==========================  ==============  =========================
func setup, slow            +0.415 (0.0)    not measured
func hold, fast             +0.054 (0.0)    not measured
func setup, fast            +3.359 (0.0)    not measured
func hold, slow             +0.279 (0.0)    not measured
shift setup, slow           +1.124 (0.0)    not measured
shift hold, fast            +0.054 (0.0)    not measured
slew violators, slow        94              not measured
capacitance violators       1               not measured
antenna nets                26              27, then 9 after round 0
router markers              0               0 after round 0
changed nets                n/a             14 (10 wires taken off)
==========================  ==============  =========================

The run had not ended when this record was written: it was in its
second antenna round, 69 minutes after it started, so its end figures,
its check and its run time are still to be read from its log
(``logs/eco.log`` of the stage).

The route stage's own figure for setup, on placement estimates, was
+0.603 ns. The 94 slew violators at the start are 78 inputs of the
global-route stage's SRAM input buffers (up to 3.24 ns against the
1.5 ns limit), the two reset synchronisers' first stages and scan
enable buffers.

The trial base-eco-10 on ``5_route_first.odb`` (457 antenna nets) put
buffers at 2 SRAM inputs, changed 16 nets, took 8 wires off and routed
to no marker in four iterations (74 markers after the first). It was
stopped in its first antenna round when ``5_route.odb`` arrived.

6. Check on a worse database
============================

The check was run once on a database known to be worse, because no run
of the stage came out worse. Run base-eco-12 loaded the sign-off run's
``5_route.odb`` with base-eco-11's starting SPEF files, took the
stage's figures, then swapped the 87 drivers on the 20 worst setup
paths to their x1 sizes (``wire11291`` from buf_8 to buf_1, for
example) and took the figures again. The stage's own procedures
(``eco_figures`` and ``worse_figures``) were sourced from the script,
and the check stopped the session with the stage's error:

.. code-block:: text

   Error: eco result worse than the routed database: func/slow/setup 0.41473847752225745 -> -10.990271226382363,
     shift/slow/setup 1.124155023109848 -> -15.797124055991214, shift/fast/setup 4.343708182754705 -> -1.3615584600717714,
     slew 94 -> 329, capacitance 1 -> 21, antenna 26 -> 36

The antenna count grew because a weaker driver leaves less diffusion
on its output to discharge the wire. Hold was not made worse, so its
side of the check was not seen to fail.

7. Unchecked and failed
=======================

- The shorter outline was not run through the stage.
- The stage was not run through ``make``, so its stamp and its run
  at six threads were not seen here. The sign-off run in progress
  started the same script at six threads on the same database.
- Hold was not made worse in base-eco-12, so the hold side of the check
  was not seen to fail. The router-marker side was not made to fail.
- The sign-off command did not judge the result, so the figures above
  are the flow's own and not sign-off's.
- Why the router misreads a reordered wire was not traced into its
  source. The measurement ties it to extended points only.
- base-eco-11's end figures, its check and its run time (see
  section 5). Each detailed route of the stage took about 15 minutes
  at three threads, 9 of them in pin access, so the stage with two
  antenna rounds needs about 75 minutes at three threads.

Design-rule repair left out
===========================

The stage no longer runs ``repair_design``. That repair times new and
changed nets on placement estimates, so it cannot see the slew of the
routed nets: on signoff-4's base outline the extraction found 94 slew
violators before the stage and 94 after it. On the shorter outline it
put two repeaters on an SRAM output net far from its route (run
short-eco-10 in the sign-off record, section 7), which cost 6.1 ns once
the new nets were globally routed and drove the second repair to
resize 263 cells. Slew and load on routed nets are left to a repair
that sizes drivers on the extracted wires, which the stage does not
have yet.

Access-point retry taken out
============================

For a time the stage took the wires off the nets of a cell whose pin
had no access point (DRT-1231) and routed again, up to three times. In
short-eco-9 and short-eco-11 each retry only met the next register
reset pin, so the retry was taken out again: the stage now stops at the
first such pin, and the cause in the routed database is still open
(sign-off record, section 8). The rewired nets are now listed once per
repair instead of twice. A rerun of the first repair on the copy of
short-eco-11, at eight threads, gave the same 15 changed nets and
+0.074 ns.

Design rules and antennas before the timing repair
==================================================

In signoff-5 the stage refused its own base result: the extraction of
the routed database had no slew or load violator, and the stage's end
had 70 slew pins and one load pin over their limits. All 70 sat on two
nets, read on the refused database with its end extraction:

===========  ===========================  =====  ======  ========  ===========  ===========
Net          Driver                       Loads  Diodes  HPWL um   Slew before  Slew after
===========  ===========================  =====  ======  ========  ===========  ===========
``_00419_``  ``_24833_`` (conb_1, HI)     16     16      3,045     1.20 ns      2.40 ns
``net8319``  ``input8319`` (buf_4)        1      22, 44  1,521     1.39 ns      1.55 ns
===========  ===========================  =====  ======  ========  ===========  ===========

The first is the constant-one net. Synthesis maps every constant to one
tie cell for each value, so one conb_1 drove both reset synchronizers'
first stages and fifteen SRAM input buffers across the die. The
legaliser moved that tie cell, which is left unlocked for its padding,
so the whole net was routed again. The second is a scan-in port buffer
whose chain starts 1.5 mm away, and the antenna rounds doubled its
diodes. Its antenna violation also survived both rounds:

.. code-block:: text

   Net: net8319
     Pin:   u_mem_bridge.response_rdata\[14\]_reg/SCD (sky130_fd_sc_hd__sdfxtp_1)
       Layer: met4
         Partial area ratio: 13223.55
         Required ratio: 6781.76 (Side area) (VIOLATED)

The allowed side-area ratio rises with diode area only up to 22.5 um2,
so a long met4 wire into a small gate cannot be mended by diodes.

The stage now does three things on the extracted wires before its
timing repair, and the repaired nets then take the same route as
every other changed net:

- Every net whose slew is within 80% of the limit (1.2 ns), or whose
  driver is over its load, gets a driver with at least twice the
  drive. A macro or register driver keeps its cell and gets a buffer
  at its pin instead, buf_4 at an SRAM output and buf_8 at a register.
- Every tie cell is split into one for each load, placed beside it
  (``repair_tie_fanout``), and the diodes of the old nets are removed.
- Every input that the check flags gets a buffer beside it: buf_2 at
  an SRAM input, otherwise buf_8, or buf_16 where the ratio is more
  than 2.5 times the allowed one. The new buffer's input has five to
  ten times the gate area, and the diodes already on the net stay.
  An input whose setup slack is under 0.2 ns, and every clock net, is
  left to the antenna rounds.

The cause of the tie net lies in synthesis (``hilomap -singleton``).
The stage's split is kept for the routed databases that exist, and the
synthesis change is for the next full run.

The first run of the new stage, in signoff-6 at commit 5c57e06, left
no slew or load violator on the estimates of either outline, and setup
at +0.602 ns (base) and +0.742 ns (shorter) after its first repair,
with hold repaired to +0.050 ns in the second. Its detailed routes
converged to no violation, and its antenna buffers cut the base
outline's antenna nets from 39 to 9. The antenna repair then crashed in
both outlines:

.. code-block:: text

   [INFO GRT-0012] Found 27 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

Copies of the stage that called the antenna repair right after the
first repair's global route crashed the same way whenever the tie
split had run, wherever it ran (before the incremental global route,
before the first antenna check, or in a session of its own), and
passed with the sizing and buffers alone. The antenna repair names a
new diode ``ANTENNA_<n + 1>``, n being the number of diodes, and the
route stage's diodes were ``ANTENNA_1`` to ``ANTENNA_3645``. Removing
the tie nets' 22 diodes left that name taken, and the repair placed a
diode that it had failed to create. The split now hands the removed
names to the last diodes. The split still runs in a session of its
own, so that the extraction and the repair read the same netlist, and
the stage routes every net that has no wires.

The same copies showed that the buffers meant for the shorter
outline's SRAM outputs landed 150 to 308 um from their pins, because
the band rows beside the pins were full and every unchanged cell was
locked. Those buffers now aim just outside the macro's keep-out, and
the unchanged cells within 12 um of that point are left free to move.

With both fixes (commit 063663b) the shorter outline's stage ran
through its first route and antenna rounds, and the base outline's
route stopped in its second iteration on a register reset pin, as the
shorter outline's had in signoff-4:

.. code-block:: text

   [ERROR DRT-1231] Pin window_stage_q\[0\]_reg/RESET_B does not have access point

Neither that register nor its reset net ``net6720`` was changed by the
repair, and no cell abutted it in the routed database. The router's
pin access reports four standard-cell pins without an access point in
every route of both outlines, in the route stage too. The retry that
was taken out in commit 32476cf is therefore back, with two
differences: it copies the router's output to the log as it comes,
and it starts the route again up to eight times, since each retry in
short-eco-9 and short-eco-11 passed the pin that had stopped the one
before it.

The shorter outline's stage of commit 063663b (short-eco-15) ran to
its end in 39 minutes and refused its result:

.. code-block:: text

   eco end    func  slow setup wns    0.394 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.035 ns  tns      0.000 ns
   eco end    slew violators 0  capacitance violators 43  antenna nets 2  drc markers 0
   Error: eco.tcl, 803 eco result worse than the routed database: capacitance 36 -> 43

Slew violators went from 33 to none and antenna nets from 37 to 2, but
every load violator was an SRAM output, and the buffers meant for
those pins sat 33 to 235 um from them even with the cells around the
target left free: the legaliser does not push cells aside, and the
band rows across from the pins are full. The wire from the pin to the
buffer was as long as before, and the buffer cost 0.35 ns of setup. The
stage now leaves SRAM outputs as they are (commit 0d9f03e). Their load
violators are a placement matter: the capture register must sit at
the pin, which the shorter outline's band does not leave room for.

The retry of commit c1c690f (base-eco-22) passed the pin, but its
second route began at 3,132 violations against the first one's 2,647
and stayed at 390 for 60 iterations, 329 of them met1 shorts between
rewired nets and kept ones (``net8164`` of the resized ``place8164``
against ``_00258_``, ``_00278_`` and ``fanout_data3[19]``, for
example). The stopped route leaves its partial wires in the database,
and the retry kept them. The run was stopped in its closing
extraction, since the stage would have refused 390 router markers
against none. A retry now takes off the wires of every changed net as
well (commit 93036a9).

The retry of commit 93036a9 (base-eco-23) stopped on the same pin at
the same iteration and found no changed net with wires after the
stop, so the stopped route had not written any, and its retry would
have repeated base-eco-22. It was stopped. The stage routes the same
database the same way at a fixed thread count, and the route of
base-eco-16, which differed only in where the tie split ran, had
converged to no violation. Commit 8d7cbef therefore moves the split
back into the repair session, as in base-eco-16, keeps the diode
names contiguous, and takes the retry out again.

The shorter outline's stage of commit 0d9f03e (short-eco-16) ran to
its end in 37 minutes and handed on its result:

=====================  ==============  ==============
Figure                 Routed          Repaired
=====================  ==============  ==============
Setup, slow            +0.744 ns       +0.750 ns
Hold, fast             +0.004 ns       +0.038 ns
Slew violators         33              26
Load violators         36              36
Antenna nets           37              0
Router markers         0               0
Changed nets                           275
=====================  ==============  ==============

The 26 slew pins sit on two long nets that the stage's antenna rounds
gave more diodes and a new route. ``net6340`` from ``place6345``
(buf_6, one load 1,634 um away) read 1.196 ns with 22 diodes before
the stage, 4 ps inside the sizing margin, and 1.71 ns with 25 after
it. The 36 load pins are the SRAM outputs that the stage now leaves to
placement.

The sign-off command judged short-eco-16's final database (run
signoff-6, first shorter-outline judgement) and found the 22 new tie
nets open:

.. code-block:: text

   fail opens: 22 of 39353 signal nets open: net10592 (macro_input_buffer_32810305/A on li1
     at 1176.943 1888.850 um does not reach macro_input_buffer_32810305_10599/HI), ...

The tie session wrote them without wires, and the repair session's
incremental global route never saw them change, so they had no route
guides and the detailed route passed them by without a marker. The
stage's own figures had no open count, so it handed the result on.
With the split back in the repair session (commit 8d7cbef) the new
nets are made after the incremental global route starts, as every
other changed net is. The shorter outline was run again at that
commit (short-eco-17).

At commit 8d7cbef both outlines repeated the figures of base-eco-16
up to the route (61 design-rule nets, 59 repaired, hold -0.091 ns
before the second repair and +0.050 ns after it), and the base
outline's first route converged to no violation as in base-eco-16. Its
first antenna round then placed 47 diodes, and that round's route
stopped on the same reset pin in its second iteration (base-eco-24).
Commit bcff5e5 marked the wires of the 48 reset nets that the repair
had not changed as fixed while the stage routed; the route of
base-eco-25 stopped on the same pin at the same point, so the router
does not take that mark as a reason to leave a net alone, and the
change was taken out (commit 1dc37cf). What lets a rerouted neighbour
pull that net back into the route is not yet known. The pin's shapes
lie on li1 with no supply strap above them, and the pin access of the
route stage counted the same four standard-cell pins without an access
point.

The shorter outline's stage of commit 8d7cbef (short-eco-17) handed
on its result after 34 minutes, with the figures of short-eco-16 and
its tie nets routed:

.. code-block:: text

   eco end    func  slow setup wns    0.747 ns  tns      0.000 ns
   eco end    func  fast hold  wns    0.037 ns  tns      0.000 ns
   eco end    slew violators 26  capacitance violators 36  antenna nets 0  drc markers 0
   eco        changed nets 281  run time 34.0 min

Unchecked: the stage's own figures still have no count of open nets,
which let short-eco-16's open tie nets through; the slew margin missed
a net by 4 ps; and the cause of the base outline's stop on
``window_stage_q[0]_reg/RESET_B`` is open.

A last retry (commit e650d0a, base-eco-26) took off the wires of only
the stopped pin's net and of the cell's nets with eight pins or fewer,
leaving its clock and scan enable nets alone:

.. code-block:: text

   [ERROR DRT-1231] Pin window_stage_q\[0\]_reg/RESET_B does not have access point
   eco        pin without access window_stage_q\[0\]_reg/RESET_B, wires of 3 nets taken off
     ({window_stage_q\[0\]} net6720 backptr_csb1), route 1 again
   [INFO DRT-0199]   Number of violations = 1241.
   [INFO DRT-0199]   Number of violations = 121.    (and so on to the 64th iteration)

It passed the pin, and the route then stayed at 121 violations (109
shorts, 12 spacing) as base-eco-22's had at 390, though its first try
of the same round had started at 1,110 and reached 130 in one
iteration. A route that follows a stopped one in the same session does
not converge, so the retry was taken out again (commit bd0c31f) and
the run was stopped. A retry would have to start a new session from a
database written before the stopped route; that was not tried.

Route in a session of its own
=============================

The base outline's stop on ``window_stage_q[0]_reg/RESET_B`` was read
on the routed database of signoff-5 and on a copy of the repair stage
of commit 4ae2c8d that wrote its database just before the route
(base-eco-pa). The router's pin access, run alone on both, gave the
same three preferred access points for that pin, and no pin of a
signal net was without one:

.. code-block:: text

   RESET_B ap 6590 1870 layer li1
   RESET_B ap 10030 1870 layer li1
   RESET_B ap 9890 1530 layer met1
   without preferred access point 0

Pin access alone gave the same points on the same database each time
(88 of 133,608 pins differ between the two databases, all on cells that
the repair changed). Two routes of the written database, each in a new
session at four threads, followed base-eco-24 step for step, with the
first route at 2,740, 459, 341, 43, 29, 26, 26 and 0 violations and
the first antenna round at 1,110 and 130:

=====================  ===========================================  ==========================================
Run                    Change before the route                      Second iteration of the antenna round
=====================  ===========================================  ==========================================
base-ecoroute-1        none                                         ``[ERROR DRT-1231]`` on the same pin
base-ecoroute-2        wires of ``net6720`` taken off               101 violations, then 0
=====================  ===========================================  ==========================================

The stop therefore follows from the database's content, and from the
reset net's wires that the route stage left at that pin, and not from
the session. The same retry in the same session had stayed at 121 to
390 violations. Since commit fa438df the stage writes its repaired
database, routes it in a session of its own, and when a route stops on
a pin without access point it routes the repaired database again in a
new session with the wires of every net that stopped an earlier try
taken off, up to four tries. The stage's figures now count the signal
nets without wires too, and the stage fails when that count rises.
On the tie database of short-eco-16 the count is 22.

At commit fa438df the stage ran in both outlines on signoff-5's routed
databases (base-eco-27, short-eco-18). With the sizing margin at 70%
it sized or buffered 191 of 199 flagged nets in the base outline and
164 of 204 in the shorter one (the other 40 are SRAM outputs, left as
they are), and changed 654 and 594 nets in all.

=====================  ==============  ==============  ==============  ==============
Figure                 base, routed    base-eco-27     short, routed   short-eco-18
=====================  ==============  ==============  ==============  ==============
Setup, slow            +0.481 ns       +0.594 ns       +0.742 ns       +0.833 ns
Hold, fast             +0.018 ns       +0.047 ns       +0.004 ns       +0.027 ns
Slew violators         0               0               33              0
Load violators         0               0               36              36
Antenna nets           39              2               37              2
Router markers         0               0               0               0
Unrouted nets          0               0               0               0
Route tries                            2                               1
Run time                               64.4 min                        45.1 min
=====================  ==============  ==============  ==============  ==============

The four antenna nets left broke the side-area rule on met3 or met4
after both diode rounds, by 1.03 to 1.49 times the allowed ratio. Since
commit db2d3b6 the route session buffers every input that the diode
rounds leave, with the same cells as the stage's first buffers, timed
on the second repair's parasitics, and routes the changed nets once
more. Run alone on short-eco-18's result (short-ecoant-1), it placed
two buf_8 and routed to no violation:

.. code-block:: text

   eco        antennas: output7055/A buffered with sky130_fd_sc_hd__buf_8, ratio 1.49 times the allowed
   eco        antennas: place6109/A buffered with sky130_fd_sc_hd__buf_8, ratio 1.03 times the allowed
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 0.
   eco        antenna inputs left by the diodes 2, buffered 2
   [INFO ANT-0002] Found 0 net violations.

The buffered result of short-ecoant-1 was not extracted or judged.
