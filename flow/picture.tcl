# ======================================================================
# picture.tcl: small layout picture of a stage for the run records
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage $::env(STAGE)

set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/Welltap} {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE)
