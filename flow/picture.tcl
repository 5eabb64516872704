# ======================================================================
# picture.tcl: small layout picture of a stage for the run records
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage $::env(STAGE)
save_layout_image $::env(PICTURE) {} 800
