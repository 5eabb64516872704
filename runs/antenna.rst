.. ======================================================================
.. antenna.rst: antenna figures at global and detailed route
.. ======================================================================

############################################
Antenna scheme from measured route figures
############################################

1. Cause
========

The global-route stage put diodes on the global routes with
``repair_antennas -iterations 5 -ratio_margin 30``. In signoff-3 that
gave 7,649 diodes in the base outline (3,967 of them in the first
iteration) and 8,459 in the shorter one, and the two antenna rounds
after the detailed route added 1,276 and 1,290 more. The base outline's
routed database held 8,925 diodes (22,334 um2, 5% of the cell area),
and 127 nets still broke the rule after its first detailed route (112
in the shorter outline). After the repair stage's reroute, the shorter
outline's antenna round found no room for its diodes (DPL-0036) and 97
nets were left.

2. Measurement
==============

Runs base-ant-1 and short-ant-1 read copies of signoff-3's
``5_groute.odb`` and ``5_route_first.odb`` of each outline and took
every diode out. The nets of ``5_groute.odb`` were routed globally
again with the flow's layer adjustments and checked by
``check_antennas`` on the global routes. The wires of
``5_route_first.odb`` were checked as the router left them. A net's
figure is its worst antenna ratio over its pins and layers, divided by
the rule's limit. The repair's own count at a 30% margin (GRT-0012, 969
nets in the base outline and 1,006 in the shorter one) equals the
number of nets whose global-route figure is above 0.70, so a margin of
m flags the nets above 1 - m/100 of their limit.

Without diodes, 347 nets of the base outline and 381 of the shorter one
break the rule on the detailed routes. The table gives the nets that
the global-route check flags at each margin, and how many of those are
among them.

==========  ============  ============  ============  ============
Margin      Base,         Base,         Shorter,      Shorter,
            flagged       also routed   flagged       also routed
==========  ============  ============  ============  ============
0%          619           184           645           217
10%         710           198           723           230
20%         800           213           834           243
30%         969           228           1,006         261
50%         1,449         249           1,441         290
80%         3,617         282           3,616         319
==========  ============  ============  ============  ============

The routed figure over the global-route figure, taken over every net
whose global-route figure is above 0.2, spreads widely:

==========  ======  ==========  ======  ==========
Outline     Nets    10th pctl   Median  90th pctl
==========  ======  ==========  ======  ==========
base        3,617   0.12        0.71    1.39
shorter     3,616   0.11        0.68    1.37
==========  ======  ==========  ======  ==========

The global routes overstate a typical net by 1.4 times, yet a third of
the nets that break the rule once routed stay under 70% of the limit on
the global routes, some under 20%. No margin catches them: at 80% the
check flags 3,617 nets and still misses 65. In the base outline, 116 of
the 347 nets break at an SRAM input (114 of 381 in the shorter one), on
the pin's own layer (met3 or met4) at up to 33 times the limit. The
check lists no pin at all on 42 of them (44). The guides saved in the
database give much the same picture, with 358 nets flagged at 0% and
191 of them also routed.

The next table shows where signoff-3's diodes from global route went,
judged against the detailed routes without diodes.

================================================  ======  =======
signoff-3, diodes from global route               Base    Shorter
================================================  ======  =======
diodes                                            7,649   8,459
nets with diodes                                  666     786
diodes on nets that pass without any              4,197   4,632
diodes on nets under half their limit             3,573   3,839
diodes on nets into SRAM inputs                   2,726   2,960
breaking nets that had diodes                     242     300
of those, passing once routed                     224     277
breaking nets without a diode                     105     81
================================================  ======  =======

Where a breaking net had diodes, they mended it nine times in ten. But
55% of the diodes sat on nets that never needed one, and a fifth to a
third of the nets that did had none. ``detailed_route`` in this release
(OpenROAD 26Q2) has no antenna option. The only layer changes against
antennas are the jumpers that ``repair_antennas`` writes into the global
routes, which the detailed router then follows (447 in signoff-3's base
outline).

3. Scheme
=========

The antenna section of the global-route stage now works in this order.

- Buffers at SRAM inputs. Every SRAM input other than a clock pin whose
  driver is more than 50 um away gets a ``buf_2`` at the pin, in an
  incremental global route ahead of the check. The long wire then ends
  on a cell input of 0.159 um2 of gate, which the check sees and beside
  which a diode can sit, and only a short wire reaches the macro.
- Jumpers at a 30% margin. Nine nets in ten leave the detailed route at
  most 1.39 times their global-route figure, so a net that reaches its
  limit once routed shows at least 72% of it on the global routes in
  those cases. Jumpers take no cell area, so the wide margin costs only
  vias.
- No diodes at global route. The route stage's antenna rounds put
  diodes on the nets whose routed wires still break the rule.
- Room in the bands. Without the diodes from global route, 21,168 um2
  stays free in the shorter outline (8,459 diodes), against 2,708 um2
  for the buffers, which leaves sites for the rounds' diodes near their
  pins.

4. base-ant-2
=============

The global-route stage with the new section ran on base-cts-9
(``build/vsd/base/4_cts.odb``) at three threads in 21 minutes. Global
routing had no overflow.

.. code-block:: text

   groute     buffers at macro inputs: 541
   [INFO GRT-0012] Found 1055 antenna violations.
   [INFO GRT-0302] Inserted 461 jumpers for 388 nets.
   [INFO GRT-0302] Inserted 10 jumpers for 10 nets.
   [INFO GRT-0012] Found 723 antenna violations.
   [INFO ANT-0002] Found 479 net violations.
   groute func cell area     411067 um2  placeable     955032 um2  utilization  43.0 %
   groute func slow setup wns    0.786 ns  tns      0.000 ns
   groute func fast hold  wns    0.050 ns  tns      0.000 ns
   groute shift slow setup wns    0.443 ns  tns      0.000 ns
   groute shift fast hold  wns    0.050 ns  tns      0.000 ns

The table compares it with the previous run of the same stage on the
same database.

==========================  ==================  ==================
After global route          base-groute-10      base-ant-2    
==========================  ==================  ==================
diodes                      7,405               0
diode area                  18,530 um2          0
buffers at SRAM inputs      0                   541 (2,708 um2)
jumpers                     not recorded        471 on 398 nets
func setup, hold            +0.673, +0.050 ns   +0.786, +0.050 ns
shift setup, hold           +0.512, +0.050 ns   +0.443, +0.050 ns
overflow                    0                   0
cell area                   429,736 um2         411,067 um2
utilization                 45.0%               43.0%
==========================  ==================  ==================

Of the 479 nets that the stage's final check flags, 188 feed the new
buffers and none runs from a buffer to its macro.

The scheme's first detailed route and its antenna rounds are those of
the next whole run, signoff-4, whose record reads the
nets that still break the rule and the diodes that the rounds placed.
