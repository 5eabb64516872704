# ----------------------------------------------------------------------
# vsd.toml: decoder sign-off, base outline
# ----------------------------------------------------------------------

include = ["signoff/vsd.limits.toml", "signoff/vsd.common.toml"]

[files]
odb = "build/vsd/base/6_final.odb"
gds = "build/vsd/base/6_final.gds"
