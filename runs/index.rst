.. ======================================================================
.. index.rst: table of runs
.. ======================================================================

####
Runs
####

Every run that decided something is listed below, failed ones too, with
a record of its cause and fix. Slack figures are at the slow corner
(ss, 100 C, 1.60 V) in functional mode, hold at the fast corner, from
the flow's own timer with placement or global-route parasitics. Area is
the standard-cell area, taps included.

======================  =======  ============  ========  ==========  =======  ==========  =====  =========  ===============================
Run                     Commit   Stage         WNS (ns)  TNS (ns)    Hold     Overflow    DRC    Area um2   Record
======================  =======  ============  ========  ==========  =======  ==========  =====  =========  ===============================
function-1              66d89c6  RTL checks    n/a       n/a         n/a      n/a         n/a    n/a        `function <function.rst>`_
synth-1                 66d89c6  synthesis     n/a       n/a         n/a      n/a         n/a    268,215    `synthesis <synthesis.rst>`_
short-place-1           66d89c6  placement     -4.389    -266.2      +0.050   n/a         n/a    362,728    `short outline <short.rst>`_
short-groute-2          note 1   global route  -6.314    -797.5      +0.053   10,257      n/a    443,402    `short outline <short.rst>`_
short-groute-3          note 1   global route  -7.074    -162.5      +0.102   775         n/a    366,565    `short outline <short.rst>`_
short-place-4           0e9bb4f  placement     +0.136    0.0         +0.096   n/a         n/a    371,661    `short outline <short.rst>`_
short-groute-4          0e9bb4f  global route  -1.857    -23.3       +0.100   1,484       n/a    371,661    `short outline <short.rst>`_
base-place-1            0e9bb4f  placement     +0.704    0.0         +0.132   n/a         n/a    371,996    `base outline <base.rst>`_
base-groute-1           0e9bb4f  global route  -3.370    -5.7        +0.135   68          n/a    371,996    `base outline <base.rst>`_
function-2              36e4ecb  RTL checks    n/a       n/a         n/a      n/a         n/a    n/a        `function <function.rst>`_
======================  =======  ============  ========  ==========  =======  ==========  =====  =========  ===============================

Note 1: these runs used RTL and flow scripts from the working tree
between commits 66d89c6 and 36e4ecb, while the timing changes were
being made. Their figures place the floorplan changes, not the RTL.
