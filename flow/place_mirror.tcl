# ======================================================================
# place_mirror.tcl: mirroring and reports of the legalized placement
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 4_place_legal

# conb_1 beside some cells breaks npc.2 in the GDS
set_placement_padding -masters $tie_master -left 1 -right 1
optimize_mirroring
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_figures place

# Functional mode holds the test controls low
read_sdc $::env(FUNC_SDC)
report_figures "place func"

foreach net {VPWR VGND} {
  check_power_grid -net $net -error_file $result_dir/reports/power_grid_$net.rpt
}

# Static drop with 4 mW in each SRAM, fed over the met5 straps
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004
  }
}
set_pdnsim_net_voltage -net VPWR -voltage 1.8 -corner typical
set_pdnsim_net_voltage -net VGND -voltage 0.0 -corner typical
foreach net {VPWR VGND} {
  analyze_power_grid -net $net -corner typical -source_type STRAPS \
    -voltage_file $result_dir/reports/ir_$net.csv
}

report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
  > $result_dir/reports/place_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock \
  > $result_dir/reports/place_hold.rpt

save_layout_image $result_dir/reports/place.png
write_db $result_dir/4_place.odb
