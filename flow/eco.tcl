# ======================================================================
# eco.tcl: incremental timing and antenna repair on the routed database
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# ======================================================================
# Extraction
# ======================================================================

proc extract_corners {tag} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast typical} {
    extract_parasitics -ext_model_file $::rcx_dir/$::corner_rcx($corner)
    write_spef $::result_dir/${tag}_$corner.spef
  }
}

proc read_corners {tag} {
  foreach corner {slow fast typical} {
    read_spef -corner $corner $::result_dir/${tag}_$corner.spef
  }
}

# Extraction rewrites every wire of the block as ordered trees, and the
# router misreads some of them around an extended point as diagonal
# steps and stops (DRT-1010 on 77 untouched nets in run base-eco-9).
# The routed database is therefore extracted by a second session of
# this script, and this one extracts only after its routing.
if {[info exists ::env(ECO_EXTRACT)]} {
  load_stage 5_route
  extract_corners $::env(ECO_EXTRACT)
  exit
}

# ======================================================================
# Figures
# ======================================================================

proc drc_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set channel [open $report]
  set markers [llength [regexp -all -inline -line {^violation type} [read $channel]]]
  close $channel
  return $markers
}

# Slack in both modes at both corners, design-rule violators, antenna
# nets and router markers on the extracted wires. The functional SDC is
# left in force.
# A signal net with two or more pins and no wires is open. The tie
# nets of short-eco-16 were written that way, and the router passed
# them by without a marker.
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc eco_figures {tag drc_report} {
  set figures [dict create]
  foreach mode {func shift} {
    read_sdc $::env([string toupper $mode]_SDC)
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      foreach {check min_max} {setup max hold min} {
        dict set figures $mode/$corner/$check [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        dict set figures $mode/$corner/$check/tns \
          [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
      }
    }
  }
  read_sdc $::env(FUNC_SDC)
  report_check_types -max_slew -max_capacitance -violators > $::result_dir/reports/eco_electrical_$tag.rpt
  report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
    > $::result_dir/reports/eco_setup_$tag.rpt
  dict set figures slew        [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures antenna     [check_antennas -report_file $::result_dir/reports/eco_antennas_$tag.rpt]
  dict set figures drc         [drc_markers $drc_report]
  set unrouted [unrouted_nets]
  dict set figures unrouted    [llength $unrouted]
  if {$unrouted ne {}} {
    puts "eco $tag unrouted nets: [lrange $unrouted 0 9]"
  }

  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        puts [format "eco %-6s %-5s %-4s %-5s wns %8.3f ns  tns %10.3f ns" $tag $mode $corner $check \
          [dict get $figures $mode/$corner/$check] [dict get $figures $mode/$corner/$check/tns]]
      }
    }
  }
  puts [format "eco %-6s slew violators %d  capacitance violators %d  antenna nets %d  drc markers %d  unrouted nets %d" \
    $tag [dict get $figures slew] [dict get $figures capacitance] [dict get $figures antenna] \
    [dict get $figures drc] [dict get $figures unrouted]]
  return $figures
}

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

# Nets whose pins differ from the snapshot, removed nets included
proc rewired_nets {snapshot} {
  lassign $snapshot cells nets
  set rewired [dict create]
  set present [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    dict set present $name 1
    if {![$net isSpecial] && (![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net])} {
      dict set rewired $name 1
    }
  }
  foreach name [dict keys $nets] {
    if {![dict exists $present $name]} {
      dict set rewired $name 1
    }
  }
  return [dict keys $rewired]
}

proc changed_nets {snapshot rewired} {
  set changed [dict create]
  foreach inst [changed_cells $snapshot] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach name $rewired {
    dict set changed $name 1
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

# ======================================================================
# Parasitics of changed nets
# ======================================================================

# Header and net blocks of a SPEF file
proc spef_blocks {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set first [string first "\n*D_NET " $text]
  set net_blocks [lrange [split [string map {"\n*D_NET " "\x01"} [string range $text $first end]] "\x01"] 1 end]
  return [list [string range $text 0 $first-1] $net_blocks]
}

# Capacitance and resistance units of a SPEF header, in F and ohm
proc spef_units {header} {
  foreach {key table} {C_UNIT {FF 1e-15 PF 1e-12} R_UNIT {OHM 1.0 KOHM 1e3}} {
    if {![regexp -line "^\\*$key\\s+(\\S+)\\s+(\\S+)" $header line scale unit]} {
      error "SPEF header without *$key"
    }
    lappend units [expr {$scale * [dict get $table $unit]}]
  }
  return $units
}

# One SPEF from the extraction for unchanged nets and from the
# global-route estimate for the named nets. The estimate is written in
# pF and kohm and the extraction in its own units, so the estimate's
# values are scaled. Names are compared without escapes, which some
# database names carry too.
proc mixed_spef {extracted estimated target names} {
  set chosen [dict create]
  foreach name $names {
    dict set chosen [string map {\\ {}} $name] 1
  }

  lassign [spef_blocks $extracted] header net_blocks
  set skip $chosen
  foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
    if {[dict exists $chosen [string map {\\ {}} $name]]} {
      dict set skip *$index 1
    }
  }
  set channel [open $target w]
  puts -nonewline $channel $header
  foreach net_block $net_blocks {
    if {![dict exists $skip [string map {\\ {}} [lindex [split $net_block] 0]]]} {
      puts -nonewline $channel "\n*D_NET $net_block"
    }
  }

  lassign [spef_blocks $estimated] estimated_header net_blocks
  lassign [spef_units $header] cap_unit res_unit
  lassign [spef_units $estimated_header] estimated_cap_unit estimated_res_unit
  set cap_scale [expr {$estimated_cap_unit / $cap_unit}]
  set res_scale [expr {$estimated_res_unit / $res_unit}]
  set written 0
  foreach net_block $net_blocks {
    regexp {^(\S+)\s+(\S+)} $net_block match name total
    if {![dict exists $chosen [string map {\\ {}} $name]]} {
      continue
    }
    set lines [split [string trimright $net_block \n] \n]
    set block_lines [list "$name [expr {$total * $cap_scale}]"]
    set section {}
    foreach line [lrange $lines 1 end] {
      if {[regexp {^(\*\S+)} $line match keyword]} {
        set section $keyword
      } elseif {$section eq "*CAP" && [regexp {^(.*\s)(\S+)$} $line match head value]} {
        set line $head[expr {$value * $cap_scale}]
      } elseif {$section eq "*RES" && [regexp {^(.*\s)(\S+)$} $line match head value]} {
        set line $head[expr {$value * $res_scale}]
      }
      lappend block_lines $line
    }
    puts $channel "\n*D_NET [join $block_lines \n]"
    incr written
  }
  close $channel
  return $written
}

# Wires off and incremental global route for the changed nets. Nets
# with new or removed pins are then timed on global-route parasitics,
# while every other net keeps its extracted ones: a net on a resized or
# slightly moved cell will be routed much as before, and the estimate
# leaves out the coupling (0.76 ns on the worst path of run
# short-estimates-3). In this release estimate_parasitic_net gave a
# rerouted net no wire at all, estimate_parasitics -global_routing
# replaces every net's parasitics, and read_spef drops every net that
# its file leaves out, so both sources go into one file.
set eco_changed [dict create]
set eco_rewired [dict create]

proc route_changes {stage snapshot} {
  lassign $snapshot cells
  set moved {}
  foreach inst [changed_cells $snapshot] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      lappend moved $name
    }
  }
  set rewired [rewired_nets $snapshot]
  foreach name $rewired {
    dict set ::eco_rewired $name 1
  }
  set names [changed_nets $snapshot $rewired]
  set wired 0
  foreach name $names {
    dict set ::eco_changed $name 1
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wired
    }
  }
  puts [format "eco %-6s changed nets %d, wires taken off %d, unchanged cells moved %d %s" \
    $stage [llength $names] $wired [llength $moved] [lrange $moved 0 9]]

  global_route -end_incremental -allow_congestion

  estimate_parasitics -global_routing -spef_file $::result_dir/eco_$stage.spef
  foreach corner {slow fast typical} {
    set written [mixed_spef $::result_dir/eco_start_$corner.spef $::result_dir/eco_${stage}_$corner.spef \
      $::result_dir/eco_${stage}_mixed_$corner.spef [dict keys $::eco_rewired]]
    puts "eco $stage $corner: global-route parasitics on $written of [dict size $::eco_rewired] rewired nets"
    read_spef -corner $corner $::result_dir/eco_${stage}_mixed_$corner.spef
  }
}

# ======================================================================
# Design rules and antennas on the extracted wires
# ======================================================================

# Report names carry no escapes, database names do
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [[ord::get_db_block] findInst [escaped [string range $pin 0 $slash-1]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $pin $slash+1 end]]
}

proc violator_pins {check} {
  set report $::result_dir/reports/eco_violators.rpt
  report_check_types $check -violators > $report
  set channel [open $report]
  set pins [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [read $channel]]
  close $channel
  set names {}
  foreach {line pin} $pins {
    lappend names $pin
  }
  return $names
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {master} {
  return [regexp {__(sdf|df|dl|edf|sedf)} [$master getName]]
}

proc macro_driven {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# The next cell of the family with at least twice the drive, or the
# strongest there is
proc stronger_cell {master} {
  if {![regexp {^(.+)_(\d+)$} $master match family size]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet ${family}_*] {
    if {[regexp "^${family}_(\\d+)\$" [get_name $cell] match candidate] && $candidate > $size} {
      lappend sizes $candidate
    }
  }
  set sizes [lsort -integer -unique $sizes]
  foreach candidate $sizes {
    if {$candidate >= 2 * $size} {
      return ${family}_$candidate
    }
  }
  if {$sizes ne {}} {
    return ${family}_[lindex $sizes end]
  }
  return {}
}

# Nets whose slew on the extracted wires is within the margin of the
# limit, or whose driver is over its load. The routed database of
# signoff-5 had no violator, and the repair's antenna diodes and
# reroutes then took 70 pins on two nets over the limit, both at 1.2 to
# 1.4 ns before. At 80% of the limit, net6340 of short-eco-17 was left
# at 1.196 ns and reached 1.726 ns after the antenna rounds, a rise of
# 44%, so the margin is 70%. The design limit is tightened for this
# list only. A driver's slew rises with its load, so loads take the
# same margin against each pin's own limit: at the limit itself,
# place5208/X of signoff-10 passed the list and ended at 0.21 pF
# against 0.20 after the diode rounds.
set slew_margin 0.7

proc loaded_pins {margin} {
  set report $::result_dir/reports/eco_loads.rpt
  report_check_types -max_capacitance -max_count 1000000 -digits 4 > $report
  set channel [open $report]
  set rows [regexp -all -inline -line {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((?:MET|VIOLATED)\)$} [read $channel]]
  close $channel
  if {$rows eq {}} {
    error "no load rows in $report"
  }
  set names {}
  foreach {line pin limit load slack} $rows {
    if {$load >= $margin * $limit} {
      lappend names $pin
    }
  }
  return $names
}

proc design_rule_nets {{margin {}}} {
  if {$margin eq {}} {
    set margin $::slew_margin
  }
  set_max_transition [expr {$::max_slew * $margin}] [current_design]
  set pins [violator_pins -max_slew]
  read_sdc $::env(FUNC_SDC)
  set loaded [loaded_pins $margin]
  puts "eco        design rules: [llength $pins] pins within the slew margin, [llength $loaded] within the load margin"
  lappend pins {*}$loaded
  set nets [dict create]
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      set term [[ord::get_db_block] findBTerm $pin]
    } else {
      set term [find_iterm $pin]
    }
    if {$term eq "NULL"} {
      error "no database pin for $pin"
    }
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# A sized driver, or a buffer at the pin of a register, which keeps its
# cell in both outlines. An SRAM output is left as it is: a buffer
# meant for its pin landed 33 to 235 um away, since the band rows
# across from the pins are full, and the shorter outline's load
# violators went from 36 to 43 and setup from +0.744 to +0.394 ns
# (short-eco-15). Its capture register belongs beside the pin, which is
# the placement's task. The buffer that placement puts beside the pin
# is not sized up either: sized from buf_4 to buf_8, with its input net
# routed again, it left u_net1.u_macro/dout0[28] at 55 fF against 27.56
# (signoff-9). Its load gets a buffer of its own, as a register's does.
# Tie cells are split beforehand.
proc repair_design_rule_net {name index} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "eco        design rules: [$net getName] has no cell driver, left as it is"
    return 0
  }
  set inst   [$driver getInst]
  set master [$inst getMaster]
  if {[$master getName] eq $::tie_master} {
    return 0
  }
  if {[$master isBlock]} {
    puts "eco        design rules: [$net getName] left as it is at [$inst getName]/[[$driver getMTerm] getName]"
    return 0
  }
  if {[is_register $master] || [macro_driven $inst]} {
    lassign [$driver getAvgXY] found x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name design_rule_buffer_$index -net_name design_rule_net_$index
    puts "eco        design rules: [$net getName] buffered at [$inst getName]/[[$driver getMTerm] getName]"
    return 1
  }
  set stronger [stronger_cell [$master getName]]
  if {$stronger eq {}} {
    puts "eco        design rules: [$net getName] driver [$inst getName] ([$master getName]) has no stronger cell"
    return 0
  }
  replace_cell [get_cells [$inst getName]] $stronger
  puts "eco        design rules: [$net getName] driver [$inst getName] [$master getName] -> $stronger"
  return 1
}

# A net still over its slew or load after the route is split by a
# buffer halfway to its far loads, which takes every load and diode
# beyond half the driver's reach. Sizing and rerouting did not serve
# these: each rerouted net of signoff-11 grew by up to 2.15 times
# (net_dout1[27], shorter outline) and 1.89 times (net4881, base), and
# net4881 ended at 1.95 ns with a buf_8 driving it, since on a wire that
# long the slew is set by the wire.
proc split_net {name index} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    puts "eco        last round: $name left as it is, no cell driver"
    return 0
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set loads [expr {[$net getITermCount] - 1}]
  set far {}
  set far_x 0.0
  set far_y 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2.0} {
      lappend far [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set far_x [expr {$far_x + $x}]
      set far_y [expr {$far_y + $y}]
    }
  }
  if {$far eq {}} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr {($driver_x + $far_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $far_y / [llength $far]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $far] -location [list $x $y] \
    -buffer_name split_buffer_$index -net_name split_net_$index
  puts [format "eco        last round: %s split at %.1f %.1f, %d of %d loads beyond %.1f um" $name $x $y \
    [llength $far] $loads [expr {$reach / 2.0 / $dbu}]]
  return 1
}

# Synthesis once made one tie cell for each value, and the high one fed
# both reset synchronizers and fifteen SRAM input buffers across the die
# (33 pins with its diodes, 2.4 ns of slew once rerouted in signoff-5).
# Each load gets a tie cell of its own beside it, and the diodes of the
# old net go. On a later netlist every tie cell has one load already,
# and only their diodes go.
proc split_ties {} {
  set split 0
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::tie_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      set diodes {}
      foreach load [$net getITerms] {
        if {[string match *__diode_* [[[$load getInst] getMaster] getName]]} {
          lappend diodes [$load getInst]
        }
      }
      foreach diode $diodes {
        lappend removed [$diode getName]
        odb::dbInst_destroy $diode
      }
      incr split [expr {[llength [$net getITerms]] - 1}]
    }
  }
  repair_tie_fanout -separation 2 $::tie_master/HI
  repair_tie_fanout -separation 2 $::tie_master/LO
  close_diode_names $removed
  return $split
}

# The antenna repair names a new diode ANTENNA_<n + 1>, n being the
# number of diodes, and crashes (signal 11 in its diode placement) when
# that name is taken, as it was after the tie nets' diodes had gone in
# both outlines of signoff-6 and in base-eco-17 to base-eco-19. The
# last diodes take the removed ones' names, so the names stay 1 to n.
proc close_diode_names {removed} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] match number]} {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer -decreasing $numbers]
  set free {}
  foreach name $removed {
    if {[regexp {^ANTENNA_(\d+)$} $name match number]} {
      lappend free $number
    }
  }
  set renamed 0
  foreach number [lsort -integer $free] {
    set last [lindex $numbers 0]
    if {$last eq {} || $last < $number} {
      break
    }
    [$block findInst ANTENNA_$last] rename ANTENNA_$number
    set numbers [lrange $numbers 1 end]
    incr renamed
  }
  puts "eco        diodes removed [llength $removed], renamed $renamed"
}

# An input at the end of a long met4 wire breaks the side-area rule by
# more than diodes can mend, since the allowed ratio stops rising at
# 22.5 um2 of diode (net8319 at u_mem_bridge.response_rdata[14]_reg/SCD
# kept 13,224 against 10,607 with 44 diodes in signoff-5). A buffer at
# such a pin ends the wire on a gate five to ten times larger and
# leaves a short wire to the pin. The SRAM inputs, which carry
# 0.06 um2 of gate each, get the smallest buffer that drives them.
# Clock nets are left to diodes.
proc antenna_pins {report} {
  set pins {}
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach net_block [lrange [split [string map {"\nNet: " "\x01"} "\n$text"] "\x01"] 1 end] {
    foreach pin_block [lrange [split [string map {"\n  Pin: " "\x01"} $net_block] "\x01"] 1 end] {
      if {![regexp {^\s*(\S+)\s+\((\S+)\)} $pin_block match pin master]} continue
      set factor 0.0
      foreach {line partial required} [regexp -all -inline \
          {Partial area ratio:\s+(\S+)\s+Required ratio:\s+(\S+) \([^)]*\) \(VIOLATED\)} $pin_block] {
        set factor [expr {max($factor, $partial / max($required, 1.0))}]
      }
      if {$factor > 0.0} {
        lappend pins [list [string map {\\ {}} $pin] $master $factor]
      }
    }
  }
  return $pins
}

set antenna_slack_floor 0.2

proc antenna_buffer {pin master factor index} {
  set iterm [find_iterm $pin]
  if {$iterm eq "NULL"} {
    error "no database pin for $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  if {[string match sky130_sram_* $master]} {
    set buffer sky130_fd_sc_hd__buf_2
  } else {
    set slack [get_property [get_pins [escaped $pin]] slack_max]
    if {$slack < $::antenna_slack_floor} {
      puts "eco        antennas: $pin left to diodes, setup slack $slack ns"
      return 0
    }
    set buffer [expr {$factor > 2.5 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}]
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer -load_pins [get_pins [escaped $pin]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name antenna_buffer_$index -net_name antenna_net_$index
  puts [format "eco        antennas: %s buffered with %s, ratio %.2f times the allowed" $pin $buffer $factor]
  return 1
}

# ======================================================================
# Stopped routes
# ======================================================================

# Each route that stops on a pin without access point (DRT-1231) adds
# the pin's net to this file, one a line
set stopped_file $result_dir/eco_stopped_nets.txt

proc stopped_nets {} {
  if {![file exists $::stopped_file]} {
    return {}
  }
  set channel [open $::stopped_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

# ======================================================================
# Start
# ======================================================================

# The route and the check run in sessions of their own, which need
# every procedure above
if {[info exists ::env(ECO_ROUTE)]} {
  source [file dirname [info script]]/eco_route.tcl
  exit
}

set start_time [clock seconds]
exec env ECO_EXTRACT=eco_start openroad -exit -no_init -threads $::env(THREADS) [info script] \
  >@ stdout 2>@ stderr
load_stage 5_route
set block [ord::get_db_block]
read_corners eco_start

set start_figures [eco_figures start $result_dir/reports/route_drc.rpt]

# ======================================================================
# Design rules and antennas
# ======================================================================

set rule_nets [design_rule_nets]
set antenna_pins [antenna_pins $result_dir/reports/eco_antennas_start.rpt]

est::set_parasitics_src placement
global_route -start_incremental
set snapshot [layout_snapshot]

set ties [split_ties]
set index 0
foreach name $rule_nets {
  incr index [repair_design_rule_net $name $index]
}
set buffered 0
foreach pin $antenna_pins {
  incr buffered [antenna_buffer {*}$pin $buffered]
}
puts "eco        tie loads split $ties, design-rule nets [llength $rule_nets] repaired $index,\
  antenna pins [llength $antenna_pins] buffered $buffered"

# ======================================================================
# First repair: timing
# ======================================================================

# New nets are timed on placement estimates while the repair runs. With
# global-route parasitics the resizer rebuilt trees from the routed
# database's guides and stopped (RSZ-0074, a net whose guides reach one
# of its four pins). A weak wire buffer on a long routed net cost 2.79 ns
# on axi_awaddr[4] in run base-eco-8, so the x1 buffers are left out.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}

# Design rules are not repaired here. On placement estimates the repair
# put repeaters on routed nets far from their routes (on an SRAM output
# in the shorter outline of signoff-4, 270 um east and 443 um west of
# the pin, -6.1 ns once globally routed, run short-eco-10), and in the
# base outline it left all 94 slew violators of the extraction.
read_sdc $::env(FUNC_SDC)
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold  -hold_margin  0.05

read_sdc $::env(SHIFT_SDC)
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold  -hold_margin  0.05

place_changes $snapshot
route_changes first $snapshot
read_sdc $::env(FUNC_SDC)
report_figures "eco first"

# ======================================================================
# Second repair: sizing on global-route parasitics
# ======================================================================

# Setup is repaired by sizing only, so the repair builds no trees from
# the old guides. Hold buffers go in at the loads. Buffers are never
# removed: a removal merges two routed nets, and in the shorter outline
# of signoff-4 the resizer crashed (signal 11) on its first removal
# after the merged nets had been timed on mixed parasitics.
global_route -start_incremental
set snapshot [layout_snapshot]

foreach sdc [list $::env(FUNC_SDC) $::env(SHIFT_SDC)] {
  read_sdc $sdc
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold  -hold_margin  0.05
}

place_changes $snapshot
route_changes second $snapshot
read_sdc $::env(FUNC_SDC)
report_figures "eco second"

# ======================================================================
# Routing
# ======================================================================

# The router stops now and then on a register's RESET_B without an
# access point (DRT-1231), on a reset net that the repair had not
# changed. A route that followed a stopped one in the same session
# stayed at 121 to 390 violations (base-eco-22, base-eco-26), so each
# try starts a new session from the repaired database, with the wires
# of every net that stopped an earlier try taken off.
write_db $result_dir/5_eco_repaired.odb
set state [open $result_dir/eco_state.tcl w]
puts $state [list set start_figures $start_figures]
puts $state [list set changed_count [dict size $eco_changed]]
puts $state [list set start_time $start_time]
close $state

file delete $stopped_file
set tries 4
for {set try 1} {$try <= $tries} {incr try} {
  if {![catch {exec env ECO_ROUTE=$try openroad -exit -no_init -threads $::env(THREADS) [info script] \
      >@ stdout 2>@ stderr} message]} {
    break
  }
  if {[llength [stopped_nets]] < $try} {
    error "eco route try $try failed: $message"
  }
}
if {$try > $tries} {
  error "eco route stopped on a pin without access point in each of $tries tries"
}
