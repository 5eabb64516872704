# ----------------------------------------------------------------------
# vsd_eco_outlines.toml: release 1.1, one netlist in both outlines
# ----------------------------------------------------------------------

include = ["signoff/vsd.limits.toml", "signoff/vsd.common.toml"]

design = "eco/design.json"

[files]
synth = "build/eco/synth/vsd_synth.v"
odb   = "build/eco/short/6_final.odb"
gds   = "build/eco/short/6_final.gds"

# Each outline's [frozen] table holds it to its own release 1.0
# database, so this configuration holds the shorter outline's ECO
# result to the base outline's, as the late change requires. It is run
# with --only frozen.
[frozen]
start  = "build/eco/base/6_final.odb"
keep   = ["ports", "logic", "pin_order"]
reason = "the late change keeps the netlist and the west, south and east pins of the base outline"
