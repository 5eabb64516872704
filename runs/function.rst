.. ======================================================================
.. function.rst: sign-off function group on the RTL
.. ======================================================================

###############################
RTL checks by the sign-off tool
###############################

1. function-1, commit 66d89c6
=============================

``signoff run signoff/vsd.toml --only lock,design,bench,mutants,coverage``
was run on the first RTL that passed every bench run.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 127 s
   OPEN  mutants      1 of 2 items passed, 389 s
           fail all: 73.333 % (at least 85), 22 of 30 caught
   figures: bench_frame_cycles=747 bench_fanout_entries=230

The frame period of a fully active frame is 747 - 230 = 517 cycles
against the bound of 520. Most surviving mutants sat in the pruning
merge (histogram counts of bins 1 and 22, a best-bin row, the beam-edge
clamp, a best-group comparator), because the prune cases placed the cut
in only a few bins, and one in the test-mode reset bypass, because every
run held ``test_mode`` at 0.

The fix was in the tests alone. Two cases on a dense grammar put the
cut in bins 3 to 31 with the best group at every position of its block,
the ``reset_core`` run measures the reset release in ``test_mode``, and
the ``control`` run stops one-frame utterances after 1 to 128 beats.

2. function-2, commit 36e4ecb
=============================

The same checks on the RTL after the timing changes, with the new
tests.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed, 124 s
         mutants      28 of 30 caught, control logic 20 of 20
   figures: bench_frame_cycles=747 bench_fanout_entries=230

The two survivors change nothing at the ports. One inverts the clock of
a fan-out slot register, which is never read in the half cycle in which
it then differs. The other lets every lane read its network record for
a fan-out slot of another lane, whose result that lane then discards.

=========================  ==============  ==============
Figure                     function-1      function-2
=========================  ==============  ==============
Bench runs passed          10 of 10        10 of 10
frame_cycles - fanout      517             517
Mutants caught             22 of 30        28 of 30
Control mutants caught     passed          20 of 20
=========================  ==============  ==============

Gate-level simulation, equivalence and the layout checks were not run.
