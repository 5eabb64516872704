.. ======================================================================
.. netlist.rst: one scan netlist for both outlines, strip from area
.. ======================================================================

###################################################
One scan netlist for both outlines, strip from area
###################################################

1. Cause
========

In signoff-2 and signoff-3 the shorter outline's ``frozen`` check
found 6,450 registers whose cell or scan input differed from the base
outline's netlist. Each outline stitched its own chains by its own
placement, and each placement and repair sized its own registers. The
strip width was also typed into the floorplan script, so the base
outline's utilization followed whatever the last run's area happened
to be (45.2% routed in signoff-3 against 43%).

2. Changes (commit 94cc153)
===========================

- The base placement writes its scan-stitched netlist (``4_scan.v``)
  right after the chains are stitched. The shorter outline reads that
  netlist, so its floorplan skips scan replacement and its placement
  skips stitching.
- Every register keeps the drive that the scan netlist gave it:
  ``sdfrtp``, ``sdfstp`` and ``sdfxtp`` at drives 2 and 4 are not used
  by repair.
- The scan enable's buffer tree is built right after stitching, so that
  placement repair, the tree and global-route repair all see it.
- The floorplan script derives the strip width from the routed cell
  area of signoff-3 (431,867 um2, taps included) at 43%, under the die
  ceiling of 3,930,000 um2. It gives a strip of 376.18 um, a die of
  1,618.18 x 2,426.24 um (3,926,093 um2) and a placeable area of
  1,003,416 um2 (945,164 um2 in the shorter outline).

3. Runs
=======

Both placements ran at commit 94cc153, base-place-11 at four threads
and short-place-9 at three, in a folder of their own. base-cts-11 ran
the clock stage of commit 1ce73a4 (corner layer RC in the estimates) on
base-place-11 at four threads.

.. code-block:: text

   short  floorplan  0 flops replaced
   short  place      chains taken as stitched

=======================  ==============  ==============  ==============
Figure                   base-place-11   short-place-9   base-cts-11
=======================  ==============  ==============  ==============
utilization              35.8%           38.0%           40.4%
cell area                358,884 um2     not kept        not kept
placeable, measured      1,002,550 um2   not kept        as placement
setup, func              +1.579 ns       +0.730 ns       +0.708 ns
hold, func               +0.138 ns       +0.138 ns       +0.031 ns
setup, shift             not kept        not kept        +1.393 ns
hold, shift              not kept        not kept        +0.050 ns
run time                 585 s           878 s           not kept
=======================  ==============  ==============  ==============

The measured placeable area was within 0.1% of the floorplan script's
prediction. The scan enable tree had 256 buffers and 8 more at its
root. With the corner layer RC of commit 1ce73a4, the same placement
read +1.059 ns instead of +1.579 ns.

The shorter outline's registers were compared cell by cell with the
base outline's placement: none differed. Its scan data nets differed
only through the 595 repair buffers that its own placement put on
them, which the ``frozen`` check judges on the final netlists.

In base-cts-11 the ``aclk`` sinks arrived at 5.311 ns on average and
the ``clk`` sinks at 4.723 ns after four delay stages. A global-route
run on base-cts-11 (base-groute-11) read +0.055 ns setup and -0.035 ns
hold before its repair, and +1.455 ns and -0.010 ns in shift mode after
the first repair, when the session that ran it ended. Its log and
database were lost with the machine that held them, as were the build
folders and pictures of the three runs above, so the table keeps only
the figures written down while they ran.

4. Unchecked
============

The shorter outline's ``frozen`` check, routed utilization and the
kept-pin script were not run on these placements. They run on the
final databases of the next whole run, signoff-4.
