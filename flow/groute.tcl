# ======================================================================
# groute.tcl: global route on met1 to met4 and congestion report
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 4_place

# Capacity held back for the detailed router, which needs room on met1
# and met2 to reach the cell pins
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# The clock nets are routed once the tree is built, so the ideal clock
# net, with thousands of sinks, is left out here.
file delete $result_dir/reports/congestion.rpt
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -skip_large_fanout_nets 1000 -congestion_report_file $result_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_figures groute
read_sdc $::env(FUNC_SDC)
report_figures "groute func"
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
  > $result_dir/reports/groute_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock \
  > $result_dir/reports/groute_hold.rpt

save_layout_image $result_dir/reports/groute_congestion.png "Routing Congestion"

# A congested route is kept for study under its own name, so that make
# never takes it for a finished stage.
if {[file exists $result_dir/reports/congestion.rpt] && [file size $result_dir/reports/congestion.rpt] > 0} {
  write_db $result_dir/5_groute_congested.odb
  error "global route overflows, see $result_dir/reports/congestion.rpt"
}
write_db $result_dir/5_groute.odb
