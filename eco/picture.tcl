# ======================================================================
# picture.tcl: the changed region of an ECO'd database
# ======================================================================

read_db $::env(PICTURE_ODB)

# New cells highlighted, without wires, over the given area
foreach pattern {eco_* u_mem_bridge.frame_* u_axi_regs.irq_frame*} {
  select -type Inst -name $pattern -highlight 0
}
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/Physical/Welltap} {
  lappend options -display_option [list $control false]
}
save_image -area $::env(PICTURE_AREA) -width 700 {*}$options $::env(PICTURE)
