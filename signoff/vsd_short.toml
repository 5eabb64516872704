# ----------------------------------------------------------------------
# vsd_short.toml: decoder sign-off, shorter outline
# ----------------------------------------------------------------------

include = ["signoff/vsd.limits.toml", "signoff/vsd.common.toml"]

design = "design.json"

[files]
synth = "build/vsd/synth/vsd_synth.v"
odb = "build/vsd/short/6_final.odb"
gds = "build/vsd/short/6_final.gds"

# Abstract and timing models of the release, held equal to the ones that
# the hand-off has just built
[[rebuilt]]
committed = "views/short/vsd.lef"
built     = "build/vsd/short/views/vsd.lef"

[[rebuilt]]
committed = "views/short/vsd_*.lib"
built     = "build/vsd/short/views/vsd_*.lib"

# The shorter outline starts from the base outline's scan netlist, with
# its chain order, and registers keep their cells in both outlines. Its
# repair may size and buffer combinational cells, and its pins keep
# their edges and order.
# Supply straps end at the new north edge, so pin shapes are compared by
# the project's kept-pin script, which reads the signal pins only.
[frozen]
start  = "build/vsd/base/6_final.odb"
keep   = ["ports", "logic", "pin_order"]
reason = "the late change keeps the netlist and the west, south and east pins of the base outline"
