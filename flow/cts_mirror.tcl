# ======================================================================
# cts_mirror.tcl: mirroring and reports after the clock tree stage
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts_legal

set_placement_padding -masters $tie_master -left 1 -right 1
optimize_mirroring
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_figures "cts func"
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
  > $result_dir/reports/cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock \
  > $result_dir/reports/cts_hold.rpt
report_clock_skew -setup >  $result_dir/reports/cts_skew.rpt
report_clock_skew -hold  >> $result_dir/reports/cts_skew.rpt

save_layout_image $result_dir/reports/cts.png
write_db $result_dir/4_cts.odb
