# ======================================================================
# clock_repair.tcl: clock leaves over their slew target, routed database
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1

# Extraction rewrites the wires as ordered trees, which the router then
# refuses (DRT-1010), so the routed database is extracted by a session
# of its own.
if {[info exists ::env(CLOCK_EXTRACT)]} {
  load_stage 5_eco
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_dir/$corner_rcx(typical)
  write_spef $result_dir/clock_repair_typical.spef
  exit
}
exec env CLOCK_EXTRACT=1 openroad -exit -no_init -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr

load_stage 5_eco
set block [ord::get_db_block]

# Sign-off holds every clock pin to 150 ps at the typical corner. The
# leaves are checked against 140 ps on the flow's own extraction, which
# can read a few picoseconds below the sign-off command's.
set slew_target 0.140

# ======================================================================
# Leaves over the target
# ======================================================================

read_spef -corner typical $result_dir/clock_repair_typical.spef
read_sdc $::env(FUNC_SDC)

# The timer's slew check leaves out clock pins, so every CLK pin is read
# on its own.
set over 0
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set name [string map {\\ {}} "[[$iterm getInst] getName]/CLK"]
    sta::redirect_string_begin
    report_slews -digits 4 -scenes typical [get_pins [string map {[ \\[ ] \\]} $name]]
    set line [sta::redirect_string_end]
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $line match rise fall]} {
      error "clock repair: no slew read at $name: $line"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $slew_target} {
      incr over
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$worst > 0.0} {
    if {$driver eq "NULL"} {
      error "clock repair: no driver of [$net getName]"
    }
    lappend leaves $driver
    puts [format "clock repair: %s drives clock pins up to %.4f ns at tt" [$driver getName] $worst]
  }
}
puts "clock repair: $over clock pins over $slew_target ns at tt, [llength $leaves] drivers"

# ======================================================================
# Stronger drivers in place
# ======================================================================

# A leaf buffer takes the next clkbuf with at least twice its drive
# where the free sites beside it in its row hold the wider cell, so
# that no other cell moves. A leaf without that room stays as it is
# and the sign-off check reports it.
proc row_span {inst} {
  set box [$inst getBBox]
  set left  [[[ord::get_db_block] getCoreArea] xMin]
  set right [[[ord::get_db_block] getCoreArea] xMax]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[$other_box xMax] <= [$box xMin]} {
      set left [expr {max($left, [$other_box xMax])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set right [expr {min($right, [$other_box xMin])}]
    }
  }
  return [list $left $right]
}

proc stronger_clock_buffer {master} {
  if {![regexp {^(sky130_fd_sc_hd__clkbuf)_(\d+)$} $master match family size]} {
    return {}
  }
  foreach candidate {2 4 8 16} {
    if {$candidate >= 2 * $size} {
      return ${family}_$candidate
    }
  }
  return {}
}

global_route -start_incremental
set rewired {}
foreach inst $leaves {
  set name     [$inst getName]
  set stronger [stronger_clock_buffer [[$inst getMaster] getName]]
  if {$stronger eq {}} {
    puts "clock repair: $name ([[$inst getMaster] getName]) has no stronger clock buffer"
    continue
  }
  set master [[ord::get_db] findMaster $stronger]
  lassign [row_span $inst] left right
  set width [$master getWidth]
  lassign [$inst getLocation] x y
  set x [expr {max($left, min($x, $right - $width))}]
  if {$x + $width > $right} {
    puts "clock repair: $name has [expr {($right - $left) / 1000.0}] um free in its row, $stronger needs [expr {$width / 1000.0}]"
    continue
  }
  $inst swapMaster $master
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rewired [$net getName]
  }
  puts "clock repair: $name resized to $stronger at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
global_route -end_incremental -allow_congestion
check_placement -verbose

# ======================================================================
# Route of the rewired nets
# ======================================================================

if {$rewired ne {}} {
  set route_options [list \
    -droute_end_iter      64 \
    -verbose              1 \
    -output_drc           $result_dir/reports/clock_repair_drc.rpt]
  detailed_route {*}$route_options
  antenna_rounds clock_repair $route_options
  if {[check_antennas]} {
    error "clock repair: antenna violations after the route"
  }
  set report $result_dir/reports/clock_repair_drc.rpt
  if {![file exists $report]} {
    error "clock repair: no router report $report"
  }
  set channel [open $report]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$markers > 0} {
    error "clock repair: $markers DRC markers after the route"
  }
}
puts "clock repair: nets rewired [llength $rewired]"

write_db $result_dir/5_clock.odb
