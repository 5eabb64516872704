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
