# ----------------------------------------------------------------------
# vsd.toml: decoder sign-off, base outline
# ----------------------------------------------------------------------

include = ["signoff/vsd.limits.toml", "signoff/vsd.common.toml"]

design = "design.json"

[files]
synth = "build/vsd/synth/vsd_synth.v"
odb = "build/vsd/base/6_final.odb"
gds = "build/vsd/base/6_final.gds"

# Abstract and timing models of the release, held equal to the ones that
# the hand-off has just built
[[rebuilt]]
committed = "views/base/vsd.lef"
built     = "build/vsd/base/views/vsd.lef"

[[rebuilt]]
committed = "views/base/vsd_*.lib"
built     = "build/vsd/base/views/vsd_*.lib"
