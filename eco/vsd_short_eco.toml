# ----------------------------------------------------------------------
# vsd_short_eco.toml: release 1.1 sign-off, shorter outline
# ----------------------------------------------------------------------

include = ["signoff/vsd.limits.toml", "signoff/vsd.common.toml"]

design = "eco/design.json"

[files]
synth = "build/eco/synth/vsd_synth.v"
odb   = "build/eco/short/6_final.odb"
gds   = "build/eco/short/6_final.gds"

# The top keeps release 1.0's abstract. The timing models moved beyond
# the command's tolerance at the AXI inputs that the new decode reads,
# so release 1.1's stand beside release 1.0's (integration notes,
# section 10).
[[rebuilt]]
committed = "views/short/vsd.lef"
built     = "build/eco/short/views/vsd.lef"

[[rebuilt]]
committed = "views/short/release-1.1/vsd_*.lib"
built     = "build/eco/short/views/vsd_*.lib"

# The ECO adds cells in free sites and moves no released cell
[frozen]
start  = "build/vsd/short/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is an ECO on release 1.0's routed database, whose abstract the top already uses"

# ======================================================================
# ECO targets
# ======================================================================

# No released cell moves. The ceilings are twice the part of the
# resynthesized difference that the change needs, 89 cells and 136 nets
# (make eco-difference, specification 8.4).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 178

[[goal]]
figure = "nets_rerouted"
max    = 272
