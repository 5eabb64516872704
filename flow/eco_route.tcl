# ======================================================================
# eco_route.tcl: route and check of the repair stage
# ======================================================================

# The last round starts from the routed result of a route try
set last_round [info exists ::env(ECO_LAST)]
set eco_script [file join [file dirname [info script]] eco.tcl]
if {$last_round} {
  load_stage 5_eco_routed
} else {
  load_stage 5_eco_repaired
}
source $result_dir/eco_state.tcl

# Wires off the nets of earlier stops, in the last round too, since
# its route can stop on the same pin as a try's
foreach name [stopped_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco        route try $::env(ECO_ROUTE): wires of $name taken off"
}

# A stop on a pin without access point names the pin's net in the
# file, so that the next try routes that net anew.
proc route_step {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $output match pin]} {
    error $message
  }
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} {
    error "no cell for $pin after $message"
  }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  set channel [open $::stopped_file a]
  puts $channel [$net getName]
  close $channel
  error "route stopped on $pin"
}

set route_options [list \
  -droute_end_iter      64 \
  -verbose              1 \
  -output_drc           $result_dir/reports/eco_drc.rpt]
file delete $result_dir/reports/eco_drc.rpt

# ======================================================================
# Last round: long nets split
# ======================================================================

if {$last_round} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $result_dir/eco_end_$corner.spef
  }
  read_sdc $::env(FUNC_SDC)
  set long_nets [design_rule_nets 1.0]
  global_route -start_incremental
  set snapshot [layout_snapshot]
  set split 0
  foreach name $long_nets {
    incr split [split_net $name $split]
  }
  place_changes $snapshot
  foreach name [changed_nets $snapshot [rewired_nets $snapshot]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  puts "eco        last round: nets over their slew or load [llength $long_nets], split $split"
}

route_step {detailed_route {*}$route_options}
route_step {set round [antenna_rounds eco $route_options]}
puts "eco        antenna rounds $round"

# Buffers where diodes did not mend
# Two nets of short-eco-18 still broke the side-area rule on met3 after
# both diode rounds. Each such input gets a buffer beside it, timed on
# the parasitics of the second repair, and the changed nets are routed
# once more.
set left [antenna_pins $result_dir/reports/eco_antennas.rpt]
if {$left ne {}} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $result_dir/eco_second_mixed_$corner.spef
  }
  read_sdc $::env(FUNC_SDC)
  global_route -start_incremental
  set snapshot [layout_snapshot]
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match antenna_buffer_* [$inst getName]]} {
      incr index
    }
  }
  set buffered 0
  foreach pin $left {
    incr buffered [antenna_buffer {*}$pin [expr {$index + $buffered}]]
  }
  place_changes $snapshot
  foreach name [changed_nets $snapshot [rewired_nets $snapshot]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  route_step {detailed_route {*}$route_options}
  puts "eco        antenna inputs left by the diodes [llength $left], buffered $buffered"

  # The rerouted nets get the diode rounds again, since four nets of
  # signoff-10's base outline broke the rule again after this route.
  route_step {set round [antenna_rounds eco_buffered $route_options]}
  puts "eco        antenna rounds after the buffers $round"
}

# ======================================================================
# Figures and check
# ======================================================================

# Extraction drops the router's patches, which left 1,211 met3 shapes
# under the minimum area in signoff-4, so the routed result is written
# first and handed on as written.
set routed_result $result_dir/5_eco_routed.odb
write_db $routed_result

est::set_parasitics_src detailed_routing
extract_corners eco_end
read_corners eco_end
set end_figures [eco_figures end $result_dir/reports/eco_drc.rpt]

# Each load violator's net, its pins' box and its guides
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin [violator_pins -max_capacitance] {
  if {[string first / $pin] < 0} {
    set term [[ord::get_db_block] findBTerm $pin]
  } else {
    set term [find_iterm $pin]
  }
  set net [$term getNet]
  set box [$net getTermBBox]
  set guide_length 0
  foreach guide [$net getGuides] {
    set guide_box [$guide getBox]
    incr guide_length [expr {max([$guide_box dx], [$guide_box dy])}]
  }
  set load [sta::Net_capacitance [sta::find_net [$net getName]] [sta::find_scene slow] max]
  puts [format "eco end    load %s net %s pins %d box %.1f um guides %.1f um wire and pins %.4f pF" $pin \
    [$net getName] [expr {[$net getITermCount] + [$net getBTermCount]}] \
    [expr {([$box dx] + [$box dy]) / double($dbu)}] [expr {$guide_length / double($dbu)}] [expr {$load * 1e12}]]
}

puts [format "eco        changed nets %d  route tries %d  run time %.1f min" $changed_count $::env(ECO_ROUTE) \
  [expr {([clock seconds] - $start_time) / 60.0}]]

# Nets left over their slew or load go to the last round, which runs in
# a session of its own because the router misreads extracted wires
# (DRT-1010). This try's result is kept for study. A last round that
# stops on a pin without access point runs again on this try's result
# with that pin's net unrouted, rather than the whole try, because in
# signoff-22 (shorter outline) each new try took over an hour and its
# last round stopped on the same pin.
if {!$last_round && [dict get $end_figures slew] + [dict get $end_figures capacitance] > 0} {
  file copy -force $routed_result $result_dir/5_eco_before_last.odb
  puts "eco        slew or load violators left, last round"
  for {set round 1} {$round <= 3} {incr round} {
    set before [llength [stopped_nets]]
    if {![catch {exec env ECO_ROUTE=$::env(ECO_ROUTE) ECO_LAST=1 openroad -exit -no_init -threads $::env(THREADS) \
        $eco_script >@ stdout 2>@ stderr} message]} {
      exit
    }
    if {[llength [stopped_nets]] <= $before} {
      error "eco last round failed: $message"
    }
    puts "eco        last round $round stopped on a pin without access point"
  }
  error "eco last round stopped on a pin without access point in each of 3 rounds"
}

# The stage fails rather than hand on a database worse than the one it
# read. A slack counts as worse only where it ends negative, so that a
# few picoseconds lost on a met path do not stop the flow. The result
# is kept for study under a name that make never reads.
proc worse_figures {before after} {
  set worse {}
  foreach mode {func shift} {
    foreach key [list $mode/slow/setup $mode/fast/setup $mode/slow/hold $mode/fast/hold] {
      if {[dict get $after $key] < 0 && [dict get $after $key] < [dict get $before $key]} {
        lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
      }
    }
  }
  foreach key {slew capacitance antenna drc unrouted} {
    if {[dict get $after $key] > [dict get $before $key]} {
      lappend worse "$key [dict get $before $key] -> [dict get $after $key]"
    }
  }
  return $worse
}

set worse [worse_figures $start_figures $end_figures]
if {$worse ne {}} {
  save_layout_image $result_dir/reports/eco_worse.png
  file rename -force $routed_result $result_dir/5_eco_worse.odb
  error "eco result worse than the routed database: [join $worse {, }]"
}

save_layout_image $result_dir/reports/eco.png
file rename -force $routed_result $result_dir/5_eco.odb
