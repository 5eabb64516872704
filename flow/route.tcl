# ======================================================================
# route.tcl: detailed route on met1 to met4 and antenna repair
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_groute
read_sdc $::env(FUNC_SDC)

if {![grt::have_routes]} {
  read_guides $result_dir/5_groute.guide
}

# The routing layers come from set_routing_layers (met1 to met4).
set route_options [list \
  -droute_end_iter      64 \
  -verbose              1 \
  -output_drc           $result_dir/reports/route_drc.rpt]

detailed_route {*}$route_options
write_db $result_dir/5_route_first.odb

set round [antenna_rounds route $route_options]

# ======================================================================
# Reports
# ======================================================================

set markers 0
if {[file exists $result_dir/reports/route_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [read [open $result_dir/reports/route_drc.rpt]]]]
}
puts [format "route      drc markers %d  antenna rounds %d" $markers $round]

estimate_parasitics -placement
report_figures "route func"

save_layout_image $result_dir/reports/route.png
write_db $result_dir/5_route.odb
