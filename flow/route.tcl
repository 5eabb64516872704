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

# Wires can still break the antenna rule where a diode from global
# route sits too far from the gate. Each round repairs and reroutes. In
# the third round of run short-route-6 the legaliser found no room for
# the new diodes (DPL-0036) and the stage was lost, so there are two
# rounds, and diodes that cannot be placed are taken out again.
proc diodes {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set round 0
while {$round < 2 && [check_antennas -report_file $result_dir/reports/route_antennas_$round.rpt]} {
  set before [diodes]
  if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]} {
    puts "route      antenna repair stopped in round $round: $message"
    foreach name [diodes] {
      if {$name ni $before} {
        odb::dbInst_destroy [[ord::get_db_block] findInst $name]
      }
    }
    detailed_route {*}$route_options
    break
  }
  detailed_route {*}$route_options
  incr round
}
check_antennas -report_file $result_dir/reports/route_antennas.rpt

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
