# ======================================================================
# eco.tcl: timing and antenna repair on the routed database
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_route

# ======================================================================
# Parasitics of the routed wires
# ======================================================================

# Global-route estimates left a 0.09 ns setup miss that only the
# extracted wires showed (run base-route-7), so repair reads them. Nets
# that the repair changes fall back to placement estimates.
define_process_corner -ext_model_index 0 X
foreach corner {slow fast typical} {
  extract_parasitics -ext_model_file $rcx_dir/$corner_rcx($corner)
  write_spef $result_dir/eco_$corner.spef
}
foreach corner {slow fast typical} {
  read_spef -corner $corner $result_dir/eco_$corner.spef
}

global_route -start_incremental

set start_masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# ======================================================================
# Buffers at macro inputs
# ======================================================================

# The SRAM inputs carry 0.06 um2 of gate each, so a long met3 or met4
# wire into one breaks the antenna rule, and a diode beside the macro
# did not mend it (29 nets in run base-route-7). A buffer at such a pin
# takes the long wire onto a cell input, where a diode can sit beside
# it, and leaves a short wire at the macro.
proc macro_antenna_pins {report} {
  set pins {}
  set text [read [set channel [open $report]]]
  close $channel
  foreach net_block [lrange [split [string map {"\nNet: " "\x01"} "\n$text"] "\x01"] 1 end] {
    if {![string match *VIOLATED* $net_block]} {
      continue
    }
    foreach {line pin master} [regexp -all -inline -line {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $net_block] {
      if {[string match sky130_sram_* $master]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

check_antennas -report_file $result_dir/reports/eco_antennas_start.rpt
set macro_pins [macro_antenna_pins $result_dir/reports/eco_antennas_start.rpt]
set index 0
foreach pin $macro_pins {
  set iterm [[ord::get_db_block] findITerm $pin]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name macro_pin_buffer_$index -net_name macro_pin_net_$index
  incr index
}
puts "eco        buffers at macro inputs: $index"

# ======================================================================
# Design rules and timing
# ======================================================================

# Slew and load first: sign-off found 920 pins over 1.5 ns at the slow
# corner on base-route-7, most of them diodes on long nets that the
# estimates had passed.
read_sdc $::env(FUNC_SDC)
report_figures "eco func before"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.05

read_sdc $::env(SHIFT_SDC)
report_figures "eco shift before"
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.05

# ======================================================================
# Placement of new and resized cells
# ======================================================================

# Cells that the repair left alone keep their places, so that the
# global routes of their nets stay valid. Tie cells stay free, because
# a locked one fails its padding check when a new cell lands beside it.
set block  [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED" && $master ne $tie_master && [dict exists $start_masters $name]
      && [dict get $start_masters $name] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement -max_displacement {600 300}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ======================================================================
# Routing
# ======================================================================

# The router keeps a net's old wires unless they are taken off. With
# only the changed nets' wires taken off (302 nets), the router stopped
# on diagonal steps in nets that the repair had not touched (DRT-1010),
# so every signal net is routed again on the repaired guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental

set route_options [list \
  -droute_end_iter      64 \
  -verbose              1 \
  -output_drc           $result_dir/reports/eco_drc.rpt]
detailed_route {*}$route_options

set round [antenna_rounds eco $route_options]

# ======================================================================
# Reports
# ======================================================================

set markers 0
if {[file exists $result_dir/reports/eco_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [read [open $result_dir/reports/eco_drc.rpt]]]]
}
puts [format "eco        drc markers %d  antenna rounds %d" $markers $round]

# Placement estimates here; the finish stage extracts the wires.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_figures "eco func"

save_layout_image $result_dir/reports/eco.png
write_db $result_dir/5_eco.odb
