# ======================================================================
# eco.tcl: release 1.1 frame interrupt on a released database
# ======================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
set release_dir $::env(RELEASE_DIR)
set eco_script  [file normalize [info script]]
file mkdir $result_dir/reports

# Procedures of the flow's repair and clock-tree stages, read from their own files without
# running the stage
proc source_procedures {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set command {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^proc\s} $command]} {
      uplevel #0 $command
    }
    set command {}
  }
}

set flow_dir [file join [file dirname $eco_script] .. flow]
source_procedures $flow_dir/eco.tcl
source_procedures $flow_dir/eco_route.tcl
source_procedures $flow_dir/cts.tcl
set eco_changed [dict create]
set eco_rewired [dict create]
set stopped_file $result_dir/eco_stopped_nets.txt

set first_iterations {8 24}
set release_tries 12
set route_options [list \
  -droute_end_iter      64 \
  -verbose              1 \
  -output_drc           $result_dir/reports/eco_drc.rpt]

# ======================================================================
# Netlist edits
# ======================================================================

proc block {} {
  return [ord::get_db_block]
}

proc cell {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the released database"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $name/$pin"
  }
  return [$iterm getNet]
}

proc net {name} {
  set found [[block] findNet $name]
  if {$found eq "NULL"} {
    error "no net $name in the released database"
  }
  return $found
}

# The buffered net of an input port, which the port's own logic reads
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match *__buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

# New cells are named after their function, and new registers after
# their RTL names, which equivalence needs
set new_cells {}

# Each new cell starts beside a released cell that it serves, its
# anchor, and the legaliser then finds it free sites nearby
set anchor {}
set anchors [dict create]

proc add_cell {master name connections} {
  set lib_master [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
  if {$lib_master eq "NULL"} {
    error "no cell master $master"
  }
  set inst [odb::dbInst_create [block] $lib_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign [centre [cell $::anchor]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
  dict set ::anchors $name $::anchor
  return $inst
}

# The first released load of a net
proc first_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $::new_cells} {
      return [[$iterm getInst] getName]
    }
  }
  error "no released load on [$net getName]"
}

proc output_net {name pin net_name} {
  set iterm [[cell $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [block] $net_name]
  }
  return [$iterm getNet]
}

# A net named as its cell would be read by the SPEF reader as that
# cell's pins, so gate outputs take the suffix _out
proc gate {master name connections {output X}} {
  add_cell $master $name $connections
  return [output_net $name $output ${name}_out]
}

# A gate between a register's D pin and the logic that drove it, which
# takes the place of OLD among its inputs
proc insert_at_d {register master name connections {output X}} {
  set d [[cell $register] findITerm D]
  set old [$d getNet]
  $d disconnect
  set inputs [lmap item $connections {expr {$item eq "OLD" ? $old : $item}}]
  $d connect [gate $master $name $inputs $output]
}

# ======================================================================
# Scan, clock and placement of new cells
# ======================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Clock leaf nets of released scan flip-flops that are not behind a
# clock gate, by clock port
proc released_leaves {} {
  set leaves [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getName] in $::new_cells || ![string match *__sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set port [clock_port $clock]
    if {$port ne ""} {
      dict set leaves $port [[$clock getNet] getName] 1
    }
  }
  return $leaves
}

# Scan chains as stitched, from each scan input through the scan data
# pins, looking through buffers and delay cells
proc scan_chains {} {
  set chains [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[[block] findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {1} {
      set next {}
      set waiting [list $net]
      while {$waiting ne {} && $next eq {}} {
        set waiting [lassign $waiting current]
        foreach load [$current getITerms] {
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
            set next $inst
            break
          }
          if {[$load isInputSignal] && [regexp {__(buf|clkbuf|dlygate\w*|inv)_\d+$} $master]} {
            lappend waiting [[output_pin $inst] getNet]
          }
        }
      }
      if {$next eq {}} {
        break
      }
      lappend flops $next
      set net [[$next findITerm Q] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}

# The shorter outline must keep the base outline's netlist, scan order
# included, so both outlines choose the places in the chains on the
# base outline's released placement.
proc read_scan_placement {} {
  if {$::outline eq "base"} {
    set ::scan_block [ord::get_db_block]
    return
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database [file join [file dirname $::release_dir] base 6_final.odb]
  set ::scan_block [[$database getChip] getBlock]
}

# The register or port that drives a scan input, through the buffers
# and delay cells that each outline's own repair put on the way
proc scan_driver {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      break
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
  }
  return $driver
}

# A new flip-flop goes into a chain of its clock, ahead of the nearest
# released flip-flop there, and takes its scan enable. Nearest counts
# the way to that flip-flop and to the driver of its scan input, whose
# net the new one joins. The clk chains
# differ by at most one flip-flop, so a clk flip-flop goes into one of
# the shortest. It hangs on the nearest ungated leaf net of its clock.
proc hook_register {name reference leaves} {
  set inst [cell $name]
  set here [centre [$::scan_block findInst [dict get $::anchors $name]]]
  set root [clock_port [[cell $reference] findITerm CLK]]
  set clk_chains [expr {$root eq "aclk" ? {7} : {0 1 2 3 4 5 6}}]

  set shortest {}
  foreach chain $clk_chains {
    set length [llength [dict get $::chains $chain]]
    if {$shortest eq {} || $length < $shortest} {
      set shortest $length
    }
  }
  set nearest {}
  foreach chain $clk_chains {
    if {[llength [dict get $::chains $chain]] != $shortest} continue
    foreach candidate [dict get $::chains $chain] {
      if {[$candidate getName] in $::new_cells} continue
      set placed [$::scan_block findInst [$candidate getName]]
      set scan_driver [scan_driver [[$placed findITerm SCD] getNet]]
      set gap [distance $here [centre $placed]]
      if {$scan_driver ne "NULL"} {
        incr gap [distance $here [centre [$scan_driver getInst]]]
      }
      if {$nearest eq {} || $gap < $best} {
        set nearest $candidate
        set nearest_chain $chain
        set best $gap
      }
    }
  }
  set next_scan [$nearest findITerm SCD]
  [$inst findITerm SCD] connect [$next_scan getNet]
  [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  $next_scan disconnect
  $next_scan connect [[$inst findITerm Q] getNet]
  dict lappend ::chains $nearest_chain $inst

  set here [centre $inst]
  set leaf {}
  foreach leaf_name [dict keys [dict get $leaves $root]] {
    set driver [net_driver [net $leaf_name]]
    set gap [distance $here [centre [$driver getInst]]]
    if {$leaf eq {} || $gap < $leaf_gap} {
      set leaf $leaf_name
      set leaf_gap $gap
    }
  }
  [$inst findITerm CLK] connect [net $leaf]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "eco        %s: chain %d of %d flip-flops, ahead of %s, clock leaf %s at %.1f um" $name \
    $nearest_chain $shortest [$nearest getName] $leaf [expr {$leaf_gap / double($dbu)}]]
}

# ======================================================================
# Repair of the new paths
# ======================================================================

set setup_margin 0.05
set hold_margin  0.05

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register inputs on the new nets: the new registers' own inputs, and
# released inputs that a new cell drives
proc hold_pins {} {
  set pins [dict create]
  foreach name $::new_cells {
    foreach iterm [[cell $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set driver [net_driver $net]
      set new_driver [expr {$driver ne "NULL" && [[$driver getInst] getName] in $::new_cells}]
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {!$new_driver && [$load_inst getName] ni $::new_cells} continue
        if {[$load isInputSignal] && [[$load getMTerm] getName] in {D SCD}
            && [string match *__sdf* [[$load_inst getMaster] getName]]} {
          dict set pins [pin_name $load] $load
        }
      }
    }
  }
  return [dict values $pins]
}

# New gates on a path short of setup are sized up, and register inputs
# short of hold, at either corner and in either mode, get a delay cell.
# Released nets over a slew or load limit are judged only on extracted
# wires, since the global-route estimate of a whole rewired net runs
# above its extraction.
# Every pin is timed before the first change, since a timing query
# after a change on read parasitics stops the estimator (EST-0104).
proc repair_new_paths {{released_nets 1}} {
  set setup [dict create]
  set hold [dict create]
  foreach mode {FUNC SHIFT} {
    read_sdc $::env(${mode}_SDC)
    foreach name $::new_cells {
      set inst [cell $name]
      if {[is_register [$inst getMaster]]} continue
      set slack [get_property [get_pins [pin_name [output_pin $inst]]] slack_max]
      if {$slack < $::setup_margin && (![dict exists $setup $name] || $slack < [dict get $setup $name])} {
        dict set setup $name $slack
      }
    }
    foreach iterm [hold_pins] {
      set name [pin_name $iterm]
      set slack [get_property [get_pins $name] slack_min]
      if {$slack < $::hold_margin && (![dict exists $hold $name] || $slack < [lindex [dict get $hold $name] 0])} {
        dict set hold $name [list $slack $iterm]
      }
    }
  }
  read_sdc $::env(FUNC_SDC)

  # Slew and load on nets that new cells drive or load
  set strong [dict create]
  set shielded [dict create]
  foreach pin [concat [violator_pins -max_slew] [violator_pins -max_capacitance]] {
    set term [expr {[string first / $pin] < 0 ? [[block] findBTerm $pin] : [find_iterm $pin]}]
    set net [$term getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set driver_name [[$driver getInst] getName]
    if {$driver_name in $::new_cells && ![is_register [[$driver getInst] getMaster]]
        && [stronger_cell [[[$driver getInst] getMaster] getName]] ne {}} {
      dict set strong $driver_name $pin
    } elseif {$driver_name in $::new_cells} {
      dict set shielded [$net getName] $pin
    } elseif {$released_nets} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] in $::new_cells} {
          dict set shielded [$net getName] $pin
          break
        }
      }
    }
  }

  est::set_parasitics_src placement
  set changes 0
  dict for {name pin} $strong {
    set inst [cell $name]
    set stronger [stronger_cell [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts "eco        design rules at $pin, $name sized to $stronger"
    incr changes
  }

  # A released net that the new loads take over a limit gets a buffer in
  # front of them, beside the released load nearest to them, so that the
  # released wire keeps its length. A new register keeps its size in
  # both outlines, and a new gate may have no larger size, so their loads
  # go behind a buffer beside them. The ECO's diodes are not released
  # loads: one that stands nearer a new load than any released load goes
  # behind the buffer with it, since it would otherwise keep the new
  # branch on the driver's net (signoff-16, shorter outline).
  set added [dict create]
  foreach added_name [new_cell_names] {
    dict set added $added_name 1
  }
  dict for {name pin} $shielded {
    set loads {}
    set diodes {}
    set released {}
    set driver [[net_driver [net $name]] getInst]
    foreach iterm [[net $name] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_name [[$iterm getInst] getName]
      if {[dict exists $added [$driver getName]]} {
        lappend loads $iterm
      } elseif {[string match ANTENNA_* $load_name] && [dict exists $added $load_name]} {
        lappend diodes $iterm
      } elseif {[dict exists $added $load_name] && ![string match eco_load_buffer_* $load_name]} {
        lappend loads $iterm
      } elseif {![dict exists $added $load_name]} {
        lappend released [$iterm getInst]
      }
    }
    if {$loads eq {}} {
      puts "eco        design rules at $pin: $name has no new load left to buffer"
      continue
    }
    foreach diode $diodes {
      set here [centre [$diode getInst]]
      set nearest_new [tcl::mathfunc::min {*}[lmap iterm $loads {distance $here [centre [$iterm getInst]]}]]
      set nearest_released [tcl::mathfunc::min inf {*}[lmap inst $released {distance $here [centre $inst]}]]
      if {$nearest_new < $nearest_released} {
        lappend loads $diode
      }
    }
    set xs [lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]
    set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set ::anchor [$driver getName]
    set best {}
    foreach inst $released {
      set gap [distance $middle [centre $inst]]
      if {$best eq {} || $gap < $best} {
        set best $gap
        set ::anchor [$inst getName]
      }
    }
    set index [llength [lsearch -all $::new_cells eco_load_buffer_*]]
    set buffered [odb::dbNet_create [block] eco_load_buffer_${index}_out]
    add_cell [expr {$released eq {} ? "buf_8" : "buf_4"}] eco_load_buffer_$index [list A [net $name] X $buffered]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $buffered
    }
    puts "eco        design rules at $pin, [llength $loads] new loads of $name behind eco_load_buffer_$index"
    incr changes
  }
  dict for {name slack} $setup {
    set inst [cell $name]
    set stronger [stronger_cell [[$inst getMaster] getName]]
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    puts [format "eco        setup %.3f ns at %s, sized to %s" $slack $name $stronger]
    incr changes
  }
  # The delay cell is made by hand, since the resizer's insert_buffer
  # stops on the read parasitics (EST-0104)
  dict for {name found} $hold {
    lassign $found slack iterm
    set index [llength [lsearch -all $::new_cells eco_hold_*]]
    set source [$iterm getNet]
    $iterm disconnect
    set ::anchor [[$iterm getInst] getName]
    $iterm connect [gate dlygate4sd3_1 eco_hold_$index [list A $source]]
    puts [format "eco        hold %.3f ns at %s, delay cell eco_hold_%d" $slack $name $index]
    incr changes
  }
  global_connect
  return $changes
}

# An input that the diodes leave over the antenna rule gets a buffer
# beside it, larger where the rule is broken further, as in the flow's
# repair stage. The buffer is made by hand for the reason given above.
proc antenna_buffers {report} {
  set count 0
  foreach found [antenna_pins $report] {
    lassign $found pin master factor
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL" || [string match sky130_sram_* $master] || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    set index [llength [lsearch -all $::new_cells eco_antenna_buffer_*]]
    set source [$iterm getNet]
    $iterm disconnect
    set ::anchor [[$iterm getInst] getName]
    set buffer [expr {$factor > 2.5 ? "buf_16" : "buf_8"}]
    $iterm connect [gate $buffer eco_antenna_buffer_$index [list A $source]]
    puts [format "eco        antennas: %s behind eco_antenna_buffer_%d (%s), ratio %.2f times the allowed" \
      $pin $index $buffer $factor]
    incr count
  }
  return $count
}

# Placement of the cells changed since the snapshot, and an incremental
# global route of their nets with the wires taken off
proc reroute_changes {snapshot} {
  place_changes $snapshot
  foreach name [changed_nets $snapshot [rewired_nets $snapshot]] {
    set changed [[block] findNet $name]
    if {$changed ne "NULL" && [$changed getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed getWire]
    }
  }
  global_route -end_incremental -allow_congestion
}

# ======================================================================
# Routes with the released wires held
# ======================================================================

# The detailed router's repair passes rip up neighbouring nets too, and
# with the diode rounds they rerouted 367 released nets whose pins had
# not changed in signoff-14. The changed nets are therefore routed in a
# session of their own, read from DEF, in which every net that still has
# its wires is special wiring, which the router keeps as it is. Their
# new wires and diodes are then copied into the database. Every net that
# an earlier route gave new wires, in this session or another, is
# released again from the start, since it counts as rerouted already.
# Held, such nets blocked the check sessions' routes in signoff-16. So
# is every net whose wire lies on a new cell's li1 or met1, because the
# router checks no fixed shape against another, and such wires were
# the met1 shorts and spacing faults of signoff-16. The markers are read
# after the diode rounds too, and a held net keeps its patches.
proc held_route {} {
  set folder $::result_dir/eco_scratch
  file mkdir $folder
  set released [read_names $::result_dir/eco_released.txt]
  for {set try 0} {$try < $::release_tries} {incr try} {
    set scratch $folder/route[llength [glob -nocomplain $folder/*_in.def]]
    write_def ${scratch}_in.def
    write_guides ${scratch}_in.guide
    write_names ${scratch}_released.txt $released
    write_names ${scratch}_new_cells.txt [new_cell_names]
    exec env ECO_SCRATCH=$scratch openroad -exit -no_init -threads $::env(THREADS) $::eco_script \
      >@ stdout 2>@ stderr
    if {[file exists ${scratch}_out.odb]} {
      break
    }
    lappend released {*}[read_names ${scratch}_blocking.txt]
  }
  if {$try == $::release_tries} {
    error "eco: held nets still in the router's way after $::release_tries tries"
  }
  lappend released {*}[read_names ${scratch}_over_new_cells.txt]
  foreach name $released {
    if {[[net $name] getWire] ne "NULL"} {
      odb::dbWire_destroy [[net $name] getWire]
    }
  }
  set routed [copy_routes ${scratch}_out.odb]
  write_names $::result_dir/eco_released.txt [lsort -unique [concat $released $routed]]
  check_antennas -report_file $::result_dir/reports/eco_antennas.rpt
}

# Every wire shape of a net, as layer or via name and box
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::new_dbWirePathItr]
  set path  [odb::new_dbWirePath]
  set item  [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set point [odb::dbWirePathShape_point_get $item]
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        set box [odb::dbShape_getBox $shape]
        lappend shapes [list layer [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::delete_dbWirePathShape $item
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# Patches of routed nets in a DEF, by net, as layer and box. The wire
# path iterator does not return them, and a held net without its
# patches let a released net's via short to one in signoff-17.
proc def_patches {path} {
  set patches [dict create]
  set tech [ord::get_db_tech]
  set channel [open $path]
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      break
    }
    if {!$in_nets} continue
    if {[regexp {^\s*- (\S+)} $line match name]} continue
    if {[string first RECT $line] < 0} continue
    if {![regexp {(?:NEW|\+ ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
          match layer x y x0 y0 x1 y1]} {
      error "unparsed patch of $name in $path: $line"
    }
    dict lappend patches $name [list layer [$tech findLayer $layer] \
      [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  close $channel
  return $patches
}

# A routed net becomes special wiring with the same shapes
proc hold_net {net shapes} {
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  $net setSpecial
}

# Cells that release 1.0 does not have
proc new_cell_names {} {
  set released [dict create]
  foreach name [read_names $::result_dir/eco_released_cells.txt] {
    dict set released $name 1
  }
  set names {}
  foreach inst [[block] getInsts] {
    if {![dict exists $released [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# Signal pin and obstruction boxes of cells on li1 and met1, with the
# layer's spacing, filed by every row that the spacing reaches
set spacing_um {li1 0.17 met1 0.14}

proc cell_boxes {names} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
  set rows [dict create]
  foreach name $names {
    set inst [cell $name]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || ![dict exists $::spacing_um [$layer getName]]} continue
      set space [expr {round([dict get $::spacing_um [$layer getName]] * $dbu)}]
      set x0 [$shape xMin]
      set x1 [$shape xMax]
      set y0 [$shape yMin]
      set y1 [$shape yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
      }
      set placed [list [$layer getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
        [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}] $space $name]
      for {set row [expr {([lindex $placed 2] - $space) / $row_height}]} \
          {$row <= ([lindex $placed 4] + $space) / $row_height} {incr row} {
        dict lappend rows $row $placed
      }
    }
  }
  return [list $row_height $rows]
}

# The first new cell that a wire's li1 or met1 shapes come closer to
# than the layer's spacing, or nothing. Both are fixed shapes to the
# detailed router, which does not check one against the other.
proc over_cells {shapes cell_boxes} {
  lassign $cell_boxes row_height rows
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set boxes {}
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL"} {
          lappend boxes [list $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    } else {
      set boxes [list [lrange $shape 1 end]]
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set layer [$layer getName]
      if {![dict exists $::spacing_um $layer]} continue
      for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
        if {![dict exists $rows $row]} continue
        foreach cell_box [dict get $rows $row] {
          lassign $cell_box cell_layer cx0 cy0 cx1 cy1 space name
          if {$cell_layer ne $layer} continue
          set dx [expr {max(0, $cx0 - $x1, $x0 - $cx1)}]
          set dy [expr {max(0, $cy0 - $y1, $y0 - $cy1)}]
          if {$dx * $dx + $dy * $dy < $space * $space} {
            return $name
          }
        }
      }
    }
  }
  return {}
}

# Held nets named in a router's marker report
proc held_in_markers {report held} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:(.*)} $line match sources]} continue
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source match name] && [dict exists $held $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc write_names {path names} {
  set channel [open $path w]
  puts $channel [join $names \n]
  close $channel
}

# Shapes by name, for comparing wires of two databases
proc shape_names {net} {
  lmap shape [wire_shapes $net] {
    lreplace $shape 1 1 [[lindex $shape 1] getName]
  }
}

# A wire of another database on the net of the same name here, which
# must come out shape for shape
proc copy_wire {source target} {
  odb::dbWire_append [odb::dbWire_create $target] [$source getWire]
  if {[shape_names $source] ne [shape_names $target]} {
    error "wire of [$source getName] not copied shape for shape"
  }
}

# The scratch session's diodes and the wires of the nets that it routed.
# It may add cells but neither move nor remove one.
proc copy_routes {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set source_block [[$database getChip] getBlock]
  set added 0
  foreach inst [$source_block getInsts] {
    set target [[block] findInst [$inst getName]]
    if {$target ne "NULL"} {
      if {[$inst getLocation] ne [$target getLocation] || [$inst getOrient] ne [$target getOrient]} {
        error "scratch route moved [$inst getName]"
      }
      continue
    }
    set target [odb::dbInst_create [block] [[ord::get_db] findMaster [[$inst getMaster] getName]] [$inst getName]]
    $target setOrient [$inst getOrient]
    $target setLocation {*}[$inst getLocation]
    $target setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$target findITerm [[$iterm getMTerm] getName]] connect [net [[$iterm getNet] getName]]
      }
    }
    incr added
  }
  if {[llength [[block] getInsts]] != [llength [$source_block getInsts]]} {
    error "scratch route removed cells"
  }
  set copied {}
  foreach source [$source_block getNets] {
    if {[$source isSpecial] || [$source getWire] eq "NULL"} continue
    set target [net [$source getName]]
    if {[$target getWire] ne "NULL"} {
      error "[$source getName] routed in both sessions"
    }
    copy_wire $source $target
    lappend copied [$source getName]
  }
  odb::dbDatabase_destroy $database
  global_connect
  puts "eco        scratch route: wires of [llength $copied] nets and $added diodes copied"
  return $copied
}

# Detailed route of the changed nets with the flow's diode rounds, then
# buffers at the inputs that the diodes leave and the rounds once more
proc route_and_diodes {} {
  held_route
  set report $::result_dir/reports/eco_antennas.rpt
  if {[antenna_pins $report] eq {}} {
    return
  }
  global_route -start_incremental
  set snapshot [layout_snapshot]
  set buffered [antenna_buffers $report]
  reroute_changes $snapshot
  held_route
  puts "eco        antenna inputs buffered $buffered"
}

# ======================================================================
# Scratch route session
# ======================================================================

if {[info exists ::env(ECO_SCRATCH)]} {
  set scratch $::env(ECO_SCRATCH)
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def ${scratch}_in.def
  read_guides ${scratch}_in.guide
  prepare_design
  set released [read_names ${scratch}_released.txt]
  set patches [def_patches ${scratch}_in.def]
  set new_boxes [cell_boxes [read_names ${scratch}_new_cells.txt]]
  set over_new {}
  set held [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $released} {
      odb::dbWire_destroy [$net getWire]
      continue
    }
    set shapes [wire_shapes $net]
    if {[dict exists $patches [$net getName]]} {
      lappend shapes {*}[dict get $patches [$net getName]]
    }
    set cell [over_cells $shapes $new_boxes]
    if {$cell ne {}} {
      puts "eco        scratch route: [$net getName] released, its wire lies on $cell"
      odb::dbWire_destroy [$net getWire]
      lappend over_new [$net getName]
    } else {
      hold_net $net $shapes
      dict set held [$net getName] 1
    }
  }
  write_names ${scratch}_over_new_cells.txt $over_new
  puts "eco        scratch route: [dict size $held] nets held as special wiring, [llength $released] released,\
    [llength $over_new] over new cells"

  # A held net in the router's way is released, and the route starts
  # again without it. A short first route finds most of them.
  file delete $result_dir/reports/eco_drc.rpt
  foreach iterations [list {*}$first_iterations [dict get $route_options -droute_end_iter] diodes] {
    if {$iterations eq "diodes"} {
      puts "eco        antenna rounds [antenna_rounds eco_scratch $route_options]"
    } else {
      detailed_route {*}[dict replace $route_options -droute_end_iter $iterations]
    }
    set blocking [held_in_markers $result_dir/reports/eco_drc.rpt $held]
    if {$blocking ne {}} {
      write_names ${scratch}_blocking.txt $blocking
      puts "eco        scratch route: held nets in the way [join $blocking { }]"
      exit
    }
  }
  write_db ${scratch}_out.odb
  exit
}

# ======================================================================
# Start
# ======================================================================

if {![info exists ::env(ECO_CHECK)]} {
  set start_time [clock seconds]
  read_db $release_dir/6_final.odb
  read_sdc $::env(SDC_FILE)
  prepare_design
  foreach corner {slow fast typical} {
    file copy -force $release_dir/6_final_$corner.spef $result_dir/eco_start_$corner.spef
    read_spef -corner $corner $result_dir/eco_start_$corner.spef
  }
  set start_figures [eco_figures start $release_dir/reports/eco_drc.rpt]
  file delete -force $result_dir/eco_scratch $result_dir/eco_released.txt

  remove_fillers
  write_names $result_dir/eco_released_cells.txt [lmap inst [[block] getInsts] {$inst getName}]
  global_route -start_incremental
  set snapshot [layout_snapshot]
  # --------------------------------------------------------------------
  # Frame end toggle, clk side
  # --------------------------------------------------------------------

  # The toggle stands at the frame end's driver, whose paths are the
  # decoder's critical ones, so that its net keeps its length, and a
  # buffer carries clk_ready there from its single-drive register
  set clk_ready [net u_mem_bridge.clk_ready]
  set frame_end [net frame_end]
  set anchor u_mem_bridge.clk_ready_reg
  add_cell sdfxtp_1 u_mem_bridge.frame_armed_reg [list D $clk_ready]
  set armed [output_net u_mem_bridge.frame_armed_reg Q u_mem_bridge.frame_armed]
  set clk_ready_far [gate buf_2 eco_clk_ready_buffer [list A $clk_ready]]

  set anchor [[[net_driver $frame_end] getInst] getName]
  add_cell sdfxtp_1 u_mem_bridge.frame_toggle_reg {}
  set toggle [output_net u_mem_bridge.frame_toggle_reg Q u_mem_bridge.frame_toggle]

  # inverted at a frame end, cleared once clk_ready is low
  set flipped [gate xor2_1 eco_frame_flip [list A $toggle B $frame_end]]
  set next    [gate and2_1 eco_frame_toggle_next [list A $clk_ready_far B $flipped]]
  [[cell u_mem_bridge.frame_toggle_reg] findITerm D] connect $next

  # --------------------------------------------------------------------
  # Frame end seen in aclk
  # --------------------------------------------------------------------

  set anchor u_mem_bridge.running_seen_reg
  add_cell sdfxtp_1 u_mem_bridge.frame_seen_reg [list D $toggle]
  set seen [output_net u_mem_bridge.frame_seen_reg Q u_mem_bridge.frame_seen]

  set differs [gate xor2_1 eco_frame_differs [list A $seen B $toggle]]
  set frame_ended [gate and2_1 eco_frame_ended [list A $armed B $differs]]

  # --------------------------------------------------------------------
  # Write decode of words 0x008 and 0x009
  # --------------------------------------------------------------------

  set aclk_reset   [pin_net u_axi_regs.irq_done_reg RESET_B]
  set write_accept [net u_axi_regs.write_accept]
  set read_accept  [pin_net u_axi_regs.read_ready_reg D]
  set wstrb0       [port_net axi_wstrb[0]]
  set wdata1       [port_net axi_wdata[1]]
  foreach bit {2 3 4 5 6 7 8 9 10 11 12 13} {
    set awaddr($bit) [port_net axi_awaddr[$bit]]
    set araddr($bit) [port_net axi_araddr[$bit]]
  }

  # The write address reaches only the released decode beside the west
  # edge, so the word is decoded there and two strong drivers carry it
  # to the interrupt registers.
  set anchor [first_load $awaddr(9)]
  set aw_high [gate nor4_1 eco_aw_zero_high [list A $awaddr(13) B $awaddr(12) C $awaddr(11) D $awaddr(10)] Y]
  set aw_mid  [gate nor4_1 eco_aw_zero_mid  [list A $awaddr(9) B $awaddr(8) C $awaddr(7) D $awaddr(6)] Y]
  set aw_low  [gate nor2_1 eco_aw_zero_low  [list A $awaddr(4) B $awaddr(3)] Y]
  set aw_zero [gate and3_1 eco_aw_zero      [list A $aw_high B $aw_mid C $aw_low]]
  set aw_status [gate and3b_1 eco_aw_status_word [list A_N $awaddr(2) B $aw_zero C $awaddr(5)]]
  set aw_enable [gate and3_1  eco_aw_enable_word [list A $awaddr(2) B $aw_zero C $awaddr(5)]]
  set aw_status [gate buf_16 eco_aw_status_buffer [list A $aw_status]]
  set aw_enable [gate buf_16 eco_aw_enable_buffer [list A $aw_enable]]

  # --------------------------------------------------------------------
  # Interrupt registers
  # --------------------------------------------------------------------

  set anchor u_axi_regs.irq_done_reg
  set frame_clear  [gate and4_1 eco_frame_clear [list A $write_accept B $wstrb0 C $aw_status D $wdata1]]
  set enable_write [gate and3_1 eco_frame_enable_write [list A $write_accept B $wstrb0 C $aw_enable]]

  add_cell sdfrtp_1 u_axi_regs.irq_frame_reg [list RESET_B $aclk_reset]
  add_cell sdfrtp_1 u_axi_regs.irq_frame_enable_reg [list RESET_B $aclk_reset]
  set frame  [output_net u_axi_regs.irq_frame_reg Q u_axi_regs.irq_frame]
  set enable [output_net u_axi_regs.irq_frame_enable_reg Q u_axi_regs.irq_frame_enable]

  # set by a frame end, cleared by a write of 1 unless both fall together
  set kept [gate and2b_1 eco_frame_kept [list A_N $frame_clear B $frame]]
  [[cell u_axi_regs.irq_frame_reg] findITerm D] connect [gate or2_1 eco_frame_next [list A $frame_ended B $kept]]
  [[cell u_axi_regs.irq_frame_enable_reg] findITerm D] connect \
    [gate mux2_1 eco_frame_enable_next [list A0 $enable A1 $wdata1 S $enable_write]]

  # irq from either source; irq_reg stands at the south pin, so the
  # frame source travels there from a strong driver
  set frame_irq [gate and2_1 eco_irq_frame [list A $frame B $enable]]
  set frame_irq [gate buf_16 eco_irq_frame_buffer [list A $frame_irq]]
  set anchor u_axi_regs.irq_reg
  insert_at_d u_axi_regs.irq_reg or2_1 eco_irq_next [list A $frame_irq B OLD]

  # --------------------------------------------------------------------
  # Read data
  # --------------------------------------------------------------------

  set anchor {u_axi_regs.axi_rdata\[1\]_reg}
  set ar_high [gate nor4_1 eco_ar_zero_high [list A $araddr(13) B $araddr(12) C $araddr(11) D $araddr(10)] Y]
  set ar_mid  [gate nor4_1 eco_ar_zero_mid  [list A $araddr(9) B $araddr(8) C $araddr(7) D $araddr(6)] Y]
  set ar_low  [gate nor2_1 eco_ar_zero_low  [list A $araddr(4) B $araddr(3)] Y]
  set ar_zero [gate and3_1 eco_ar_zero      [list A $ar_high B $ar_mid C $ar_low]]

  # ID bit 0 now reads 0
  set id_read [gate and4bb_1 eco_id_read [list A_N $araddr(5) B_N $araddr(2) C $read_accept D $ar_zero]]
  set anchor {u_axi_regs.axi_rdata\[0\]_reg}
  insert_at_d {u_axi_regs.axi_rdata\[0\]_reg} and2b_1 eco_rdata0_next [list A_N $id_read B OLD]

  # bit 1: ID, frame status and frame enable
  set anchor {u_axi_regs.axi_rdata\[1\]_reg}
  set not_a2  [gate inv_1  eco_ar_not_a2 [list A $araddr(2)] Y]
  set irq_bit [gate mux2_1 eco_rdata1_irq [list A0 $frame A1 $enable S $araddr(2)]]
  set bit1    [gate mux2_1 eco_rdata1_local [list A0 $not_a2 A1 $irq_bit S $araddr(5)]]
  insert_at_d {u_axi_regs.axi_rdata\[1\]_reg} a31o_1 eco_rdata1_next [list A1 $read_accept A2 $ar_zero A3 $bit1 B1 OLD]

  # --------------------------------------------------------------------
  # Places, scan and clocks
  # --------------------------------------------------------------------

  set leaves [released_leaves]
  read_scan_placement
  set chains [scan_chains]
  dict for {chain flops} $chains {
    puts "eco        scan chain $chain: [llength $flops] flip-flops"
  }
  foreach name {u_mem_bridge.frame_toggle_reg u_mem_bridge.frame_armed_reg} {
    hook_register $name u_mem_bridge.clk_ready_reg $leaves
  }
  foreach name {u_mem_bridge.frame_seen_reg u_axi_regs.irq_frame_reg u_axi_regs.irq_frame_enable_reg} {
    hook_register $name u_axi_regs.irq_done_reg $leaves
  }
  global_connect
  puts "eco        new cells [llength $new_cells]"

  place_changes $snapshot
  set moved {}
  foreach inst [changed_cells $snapshot] {
    if {[$inst getName] ni $new_cells} {
      lappend moved [$inst getName]
    }
  }
  if {$moved ne {}} {
    error "released cells moved: $moved"
  }

  # --------------------------------------------------------------------
  # Incremental global route and repair of the new paths
  # --------------------------------------------------------------------

  route_changes first $snapshot

  # Rounds of repair on global-route parasitics until no new path needs one
  for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    set snapshot [layout_snapshot]
    report_checks -through [get_pins -quiet eco_*/*] -path_delay max -group_path_count 5 -format full_clock \
      > $result_dir/reports/eco_new_setup_$round.rpt
    set repairs [repair_new_paths 0]
    place_changes $snapshot
    route_changes round$round $snapshot
    read_sdc $::env(FUNC_SDC)
    report_figures "eco $round"
    puts "eco        repairs on global-route parasitics, round $round: $repairs"
    if {$repairs == 0} {
      break
    }
  }

  # --------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------

  write_db $result_dir/5_eco_placed.odb
  route_and_diodes
  write_db $result_dir/5_eco_routed.odb

  set state [open $result_dir/eco_state.tcl w]
  puts $state [list set start_figures $start_figures]
  puts $state [list set new_cells $new_cells]
  puts $state [list set start_time $start_time]
  close $state

  # Extraction and check in sessions of their own, since the router
  # misreads extracted wires. A check that repairs routes again and
  # asks for another round.
  set rounds 3
  for {set round 1} {$round <= $rounds} {incr round} {
    file delete $result_dir/eco_verdict.txt
    exec env ECO_CHECK=extract openroad -exit -no_init -threads $::env(THREADS) $eco_script >@ stdout 2>@ stderr
    exec env ECO_CHECK=$round openroad -exit -no_init -threads $::env(THREADS) $eco_script >@ stdout 2>@ stderr
    set channel [open $result_dir/eco_verdict.txt]
    set verdict [string trim [read $channel]]
    close $channel
    if {$verdict eq "done"} {
      break
    }
  }
  if {$round > $rounds} {
    error "eco: new paths still need repair after $rounds rounds"
  }
  exit
}

# ======================================================================
# Extraction and check of a routed result
# ======================================================================

load_stage 5_eco_routed
source $result_dir/eco_state.tcl

if {$::env(ECO_CHECK) eq "extract"} {
  extract_corners eco_end
  exit
}

read_corners eco_end
set end_figures [eco_figures end $result_dir/reports/eco_drc.rpt]
global_route -start_incremental
set snapshot [layout_snapshot]
set repairs [repair_new_paths]
puts "eco        check $::env(ECO_CHECK): repairs on extracted parasitics $repairs"

if {$repairs > 0} {
  reroute_changes $snapshot
  route_and_diodes
  write_db $result_dir/5_eco_routed.odb
  set state [open $result_dir/eco_state.tcl w]
  puts $state [list set start_figures $start_figures]
  puts $state [list set new_cells $new_cells]
  puts $state [list set start_time $start_time]
  close $state
  set verdict again
} else {
  # The stage fails rather than hand on a database worse than the
  # released one
  set worse [worse_figures $start_figures $end_figures]
  if {$worse ne {}} {
    save_layout_image $result_dir/reports/eco_worse.png
    error "eco result worse than release 1.0: [join $worse {, }]"
  }
  save_layout_image $result_dir/reports/eco.png
  file copy -force $result_dir/5_eco_routed.odb $result_dir/5_eco.odb
  puts [format "eco        new cells %d  run time %.1f min" [llength $new_cells] \
    [expr {([clock seconds] - $start_time) / 60.0}]]
  set verdict done
}
set channel [open $result_dir/eco_verdict.txt w]
puts $channel $verdict
close $channel
