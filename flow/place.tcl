# ======================================================================
# place.tcl: timing-driven placement, repair and legalisation
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_pdn

# ======================================================================
# Global placement
# ======================================================================

# conb_1 beside some cells breaks npc.2 in the GDS
set_placement_padding -masters $tie_master -left 1 -right 1

# The resizer takes delay cells for plain buffers unless they are left
# out. Only this stage leaves them out, since hold repair needs them.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# Routability-driven: the timing-driven placement alone left 68
# global-route overflows in bands 2 and 3 and the gap (run base-groute-1).
# The quick placement of CI leaves out the timing and routability loops
# and the repair below, which take most of the stage's half hour (the
# repair alone took 17 minutes). It keeps the floorplan, grid, port
# buffers, scan chains and legalisation that CI checks.
set quick [expr {[info exists ::env(PLACE_EFFORT)] && $::env(PLACE_EFFORT) eq "quick"}]
if {$quick} {
  global_placement -density 0.42 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density 0.42 -pad_left 1 -pad_right 1
}

# ======================================================================
# Scan chains and repair
# ======================================================================

# Chains are stitched in placement order, ahead of the repair, so that
# their nets are repaired too. The shorter outline reads the base
# outline's scan netlist, written here, and keeps its chain order, so
# that both outlines share one netlist (DR-19).
source [file dirname [info script]]/scan.tcl
if {[scan_chains_stitched]} {
  puts "scan: chains taken as stitched in $::env(NETLIST)"
} else {
  stitch_scan_chains
  write_verilog -remove_cells [list $tap_master] $result_dir/4_scan.v
}
build_scan_enable_tree

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
if {!$quick} {
  repair_design
}

# ======================================================================
# Detailed placement
# ======================================================================

# Bands keep only a few rows, so a cell may have to move along them
# further than the legaliser's default reach.
detailed_placement -max_displacement {600 300}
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
