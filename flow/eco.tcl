# ======================================================================
# eco.tcl: incremental timing and antenna repair on the routed database
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
set start_time [clock seconds]
set block [ord::get_db_block]

# ======================================================================
# Extraction and figures
# ======================================================================

define_process_corner -ext_model_index 0 X

proc read_extraction {tag} {
  foreach corner {slow fast typical} {
    extract_parasitics -ext_model_file $::rcx_dir/$::corner_rcx($corner)
    write_spef $::result_dir/${tag}_$corner.spef
  }
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::result_dir/${tag}_$corner.spef
  }
}

# Slack in both modes, design-rule violators and antenna nets on the
# extracted wires. The functional SDC is left in force.
proc eco_figures {tag} {
  set figures [dict create]
  foreach mode {func shift} {
    read_sdc $::env([string toupper $mode]_SDC)
    foreach {corner check} {slow max fast min} {
      set scene [sta::find_scene $corner]
      dict set figures $mode/$corner/wns [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
      dict set figures $mode/$corner/tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    }
  }
  read_sdc $::env(FUNC_SDC)
  dict set figures slew        [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures antenna     [check_antennas -report_file $::result_dir/reports/eco_antennas_$tag.rpt]

  foreach mode {func shift} {
    foreach {corner check} {slow setup fast hold} {
      puts [format "eco %-6s %-5s %-4s %-5s wns %8.3f ns  tns %10.3f ns" $tag $mode $corner $check \
        [dict get $figures $mode/$corner/wns] [dict get $figures $mode/$corner/tns]]
    }
  }
  puts [format "eco %-6s slew violators %d  capacitance violators %d  antenna nets %d" $tag \
    [dict get $figures slew] [dict get $figures capacitance] [dict get $figures antenna]]
  return $figures
}

read_extraction eco_start
set start_figures [eco_figures start]

# ======================================================================
# Changed nets
# ======================================================================

# A net loses its wires when a pin was added or removed, or when one of
# its cells was added, resized or moved. Wires kept on a moved or
# resized cell end beside the pin.
proc layout_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc changed_cells {snapshot} {
  lassign $snapshot cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc changed_nets {snapshot} {
  lassign $snapshot cells nets
  set changed [dict create]
  foreach inst [changed_cells $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set present [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    dict set present $name 1
    if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
      dict set changed $name 1
    }
  }
  foreach name [dict keys $nets] {
    if {![dict exists $present $name]} {
      dict set changed $name 1
    }
  }
  return [dict keys $changed]
}

# ======================================================================
# Placement of new and resized cells
# ======================================================================

# Cells that the repair left alone are locked, so only new and resized
# cells move. Tie cells stay free, because a locked one fails its
# padding check when a new cell lands beside it. Their nets then lose
# their wires like any other net on a moved cell.
proc place_changes {snapshot} {
  lassign $snapshot cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && $master ne $::tie_master && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $::tie_master -left 1 -right 1
  detailed_placement -max_displacement {600 300}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Header and net blocks of a SPEF file
proc spef_blocks {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  set net_blocks [lrange [split [string map {"\n*D_NET " "\x01"} [string range $text $first end]] "\x01"] 1 end]
  return [list [string range $text 0 $first-1] $net_blocks]
}

proc spef_ohms {header} {
  regexp -line {^\*R_UNIT\s+(\S+)\s+(\S+)} $header line scale unit
  return [expr {$scale * [dict get {OHM 1.0 KOHM 1000.0} $unit]}]
}

# One SPEF from the extraction for unchanged nets and from the
# global-route estimate for the named nets. The estimate is written in
# kohm and the extraction in ohm, so its resistances are scaled. Names
# are compared without escapes, which some database names carry too.
proc mixed_spef {extracted estimated target names} {
  set chosen [dict create]
  foreach name $names {
    dict set chosen [string map {\\ {}} $name] 1
  }

  lassign [spef_blocks $extracted] header net_blocks
  set skip [dict create]
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
    if {[dict exists $chosen [string map {\\ {}} $name]]} {
      dict set skip *$index 1
    }
  }
  set channel [open $target w]
  puts -nonewline $channel $header
  foreach net_block $net_blocks {
    if {![dict exists $skip [lindex [split $net_block] 0]]} {
      puts -nonewline $channel "\n*D_NET $net_block"
    }
  }

  lassign [spef_blocks $estimated] estimated_header net_blocks
  set scale [expr {[spef_ohms $estimated_header] / [spef_ohms $header]}]
  foreach net_block $net_blocks {
    if {![dict exists $chosen [string map {\\ {}} [lindex [split $net_block] 0]]]} {
      continue
    }
    set lines {}
    set resistance 0
    foreach line [split [string trimright $net_block \n] \n] {
      if {$line eq "*RES"} {
        set resistance 1
      } elseif {$line eq "*END"} {
        set resistance 0
      } elseif {$resistance && [regexp {^(\S+\s+\S+\s+\S+\s+)(\S+)$} $line match nodes value]} {
        set line $nodes[expr {$value * $scale}]
      }
      lappend lines $line
    }
    puts $channel "\n*D_NET [join $lines \n]"
  }
  close $channel
}

# Wires off and incremental global route for the changed nets, which
# are then timed on global-route parasitics while every other net keeps
# its extracted ones. In this release estimate_parasitic_net gave a
# rerouted net no wire at all, estimate_parasitics -global_routing
# replaces every net's parasitics, and read_spef drops every net that
# its file leaves out, so both sources go into one file.
set eco_changed [dict create]

proc route_changes {stage snapshot} {
  lassign $snapshot cells
  set moved 0
  foreach inst [changed_cells $snapshot] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      incr moved
    }
  }
  set names [changed_nets $snapshot]
  set wired 0
  foreach name $names {
    dict set ::eco_changed $name 1
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  puts [format "eco %-6s changed nets %d, wires taken off %d, unchanged cells moved %d" \
    $stage [llength $names] $wired $moved]

  global_route -end_incremental

  estimate_parasitics -global_routing -spef_file $::result_dir/eco_$stage.spef
  foreach corner {slow fast typical} {
    mixed_spef $::result_dir/eco_start_$corner.spef $::result_dir/eco_${stage}_$corner.spef \
      $::result_dir/eco_${stage}_mixed_$corner.spef [dict keys $::eco_changed]
    read_spef -corner $corner $::result_dir/eco_${stage}_mixed_$corner.spef
  }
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

est::set_parasitics_src placement
global_route -start_incremental
set snapshot [layout_snapshot]

set index 0
foreach pin [macro_antenna_pins $result_dir/reports/eco_antennas_start.rpt] {
  set box [[$block findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin] -location [list $x $y] \
    -buffer_name macro_pin_buffer_$index -net_name macro_pin_net_$index
  incr index
}
puts "eco        buffers at macro inputs: $index"

# ======================================================================
# First repair: design rules and timing
# ======================================================================

# New nets are timed on placement estimates while the repair runs. With
# global-route parasitics the resizer rebuilt trees from the routed
# database's guides and stopped (RSZ-0074, a net whose guides reach one
# of its four pins). A weak wire buffer on a long routed net cost 2.79 ns
# on axi_awaddr[4] in run base-eco-8, so the x1 buffers are left out.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

read_sdc $::env(FUNC_SDC)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning
repair_timing -hold  -hold_margin  0.05

read_sdc $::env(SHIFT_SDC)
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning
repair_timing -hold  -hold_margin  0.05

place_changes $snapshot
route_changes first $snapshot
read_sdc $::env(FUNC_SDC)
report_figures "eco first"

# ======================================================================
# Second repair: sizing on global-route parasitics
# ======================================================================

# Setup is repaired by sizing only, so the repair builds no trees from
# the old guides. Hold buffers go in at the loads.
global_route -start_incremental
set snapshot [layout_snapshot]

foreach sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  read_sdc $sdc
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning
  repair_timing -hold  -hold_margin  0.05
}

place_changes $snapshot
route_changes second $snapshot
read_sdc $::env(FUNC_SDC)
report_figures "eco second"

# ======================================================================
# Routing
# ======================================================================

# extract_parasitics orders every wire, and the router then read kept
# wires that end in an extended point as diagonal steps and stopped
# (DRT-1010 on 71 nets in run base-eco-1, none of them changed or
# moved). Those nets lose their wires too.
proc extended_wire {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
      return 1
    }
  }
  return 0
}

set extended 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [extended_wire $net]} {
    odb::dbWire_destroy [$net getWire]
    incr extended
  }
}
puts "eco        wires with extended points taken off: $extended"

set route_options [list \
  -droute_end_iter      64 \
  -verbose              1 \
  -output_drc           $result_dir/reports/eco_drc.rpt]
detailed_route {*}$route_options

set round [antenna_rounds eco $route_options]

set markers 0
if {[file exists $result_dir/reports/eco_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [read [open $result_dir/reports/eco_drc.rpt]]]]
}
puts [format "eco        drc markers %d  antenna rounds %d" $markers $round]

# ======================================================================
# Figures and check
# ======================================================================

est::set_parasitics_src detailed_routing
read_extraction eco_end
set end_figures [eco_figures end]

puts [format "eco        run time %.1f min" [expr {([clock seconds] - $start_time) / 60.0}]]

# The stage fails rather than hand on a database worse than the one it
# read. A slack counts as worse only where it ends negative, so that a
# few picoseconds lost on a met path do not stop the flow.
set worse {}
foreach {key sense} {func/slow/wns max func/fast/wns max shift/slow/wns max shift/fast/wns max slew min capacitance min antenna min} {
  set before [dict get $start_figures $key]
  set after  [dict get $end_figures $key]
  if {($sense eq "max" && $after < 0 && $after < $before) || ($sense eq "min" && $after > $before)} {
    lappend worse "$key $before -> $after"
  }
}
if {$worse ne {}} {
  save_layout_image $result_dir/reports/eco_failed.png
  error "eco result worse than the routed database: [join $worse {, }]"
}

save_layout_image $result_dir/reports/eco.png
write_db $result_dir/5_eco.odb
