# ======================================================================
# check_floorplan.tcl: placed design against the floorplan targets
# ======================================================================

source [file dirname [info script]]/setup.tcl

set database $result_dir/4_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
read_db $database

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Misses listed in signoff/pending under floorplan-KEY stay open
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^floorplan-(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

set failures 0
set opens    0
proc verdict {name problems {key {}}} {
  if {$problems eq {}} {
    puts "PASS  $name"
  } elseif {$key ne {} && $key in $::pending} {
    incr ::opens
    puts "OPEN  $name (signoff/pending: floorplan-$key)"
    foreach problem $problems {
      puts "        $problem"
    }
  } else {
    incr ::failures
    puts "FAIL  $name"
    foreach problem [lrange $problems 0 19] {
      puts "        $problem"
    }
    if {[llength $problems] > 20} {
      puts "        ... [expr {[llength $problems] - 20}] more"
    }
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ======================================================================
# Targets
# ======================================================================

#   outline   utilization   die height
#   base      43 %          1.5 x width, west pins in its lower 98 %
#   short     48 % at most  base less 2 %
# The clock tree, timing repair and antenna diodes added 6 to 8 points
# after placement (runs short-cts-5 and signoff-3), so a placed base
# outline must lie within 34 to 41 % and a routed one within a point of
# 43 %. CI's quick placement has no repair and comes 2 points under the
# full one, so its window is 32 to 39 %.
set quick [expr {[info exists ::env(PLACE_EFFORT)] && $::env(PLACE_EFFORT) eq "quick"}]
if {[string match *6_final* [file tail $database]]} {
  array set utilization_min {base 42.0 short 0.0}
  array set utilization_max {base 44.0 short 48.0}
} elseif {$quick} {
  array set utilization_min {base 32.0 short 0.0}
  array set utilization_max {base 39.0 short 48.0}
} else {
  array set utilization_min {base 34.0 short 0.0}
  array set utilization_max {base 41.0 short 48.0}
}

# Macro rows, south to north, west to east, and the side that each
# named port faces. Port 0 addresses face the strip between the columns.
set macro_rows {
  {u_token0  u_token1   port1 north}
  {u_net0    u_senone0  port0 south}
  {u_backptr u_fanout   port0 south}
  {u_net1    u_senone1  port0 north}
  {u_token2  u_token3   port1 south}
}

set west_order {
  score_valid score_ready score_data
  word_end_valid word_end_ready word_end_data
  axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready axi_bresp axi_bvalid axi_bready
  axi_araddr axi_arvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_rready
}
set south_order {clk aclk rst_n aresetn irq scan_en test_mode scan_in scan_out}
array set edge_layer {west met3 south met2}

set keepout_side_min 14.0
set row_min          14.0

# ======================================================================
# Outline
# ======================================================================

set problems {}
set ratio [expr {double([$die dy]) / [$die dx]}]
if {$outline eq "base" && abs($ratio - 1.5) > 0.05} {
  lappend problems "west side over south side is [format %.3f $ratio], not about 1.5"
}
if {$outline eq "short" && ($ratio < 1.40 || $ratio > 1.5)} {
  lappend problems "west side over south side is [format %.3f $ratio]"
}
verdict "outline aspect [format %.3f $ratio] ($outline)" $problems

lassign [utilization] cell_area placeable percent
set problems {}
if {$percent > $utilization_max($outline)} {
  lappend problems "utilization [format %.1f $percent] % over $utilization_max($outline) %"
}
if {$percent < $utilization_min($outline)} {
  lappend problems "utilization [format %.1f $percent] % under $utilization_min($outline) %"
}
verdict "utilization [format %.1f $percent] % of [format %.0f $placeable] um2" $problems utilization-$outline

# ======================================================================
# Macros
# ======================================================================

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {([^./]+)[./]u_macro$} [$inst getName] -> owner]} {
    set macro($owner) $inst
  }
}

# Side of the macro on which a port's data pins lie, as placed
proc port_side {inst port} {
  set pin [expr {$port eq "port0" ? "dout0\[0\]" : "dout1\[0\]"}]
  set box [[$inst findITerm $pin] getBBox]
  set mid [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
  return [expr {[$box yMin] > $mid ? "north" : "south"}]
}

set problems {}
set previous_top -1
set row_number 0
foreach row $macro_rows {
  lassign $row west east port side
  incr row_number
  foreach owner [list $west $east] {
    if {![info exists macro($owner)]} {
      lappend problems "$owner holds no macro"
      continue
    }
    set inst $macro($owner)
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$owner is [$inst getPlacementStatus]"
    }
    if {[port_side $inst $port] ne $side} {
      lappend problems "$owner ([$inst getOrient]) turns $port to the [port_side $inst $port], not the $side"
    }
    set address [[$inst findITerm "addr0\[3\]"] getBBox]
    set centre  [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    set facing  [expr {[$address xMin] > $centre ? "east" : "west"}]
    if {$facing ne [expr {$owner eq $west ? "east" : "west"}]} {
      lappend problems "$owner ([$inst getOrient]) turns its port 0 address to the $facing, away from the strip"
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $previous_top} {
      lappend problems "$owner in row $row_number overlaps the row below"
    }
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % 5 != 0} {
        lappend problems "$owner is off the 5 nm grid at [um $value]"
      }
    }
    set top [expr {double([$box yMax]) / $dbu}]
    set remainder [expr {fmod($top - 0.8, 6.9)}]
    if {min($remainder, 6.9 - $remainder) > 0.005} {
      lappend problems "$owner has its top edge at $top um, not 0.8 um above a multiple of 6.9 um"
    }
  }
  if {[info exists macro($west)] && [info exists macro($east)]} {
    if {[[$macro($west) getBBox] xMax] >= [[$macro($east) getBBox] xMin]} {
      lappend problems "$west is not west of $east"
    }
    set previous_top [expr {max([[$macro($west) getBBox] yMax], [[$macro($east) getBBox] yMax])}]
  }
}
verdict "macro rows, order and orientation" $problems

# ======================================================================
# Keep-outs and rows
# ======================================================================

# Every edge keeps at least 14 um, except one flush with the core edge,
# beside which no row can lie.
set problems {}
set keepouts {}
foreach owner [lsort [array names macro]] {
  set inst $macro($owner)
  set property [odb::dbStringProperty_find $inst keepout]
  if {$property eq "NULL"} {
    lappend problems "$owner has no keep-out"
    continue
  }
  lassign [$property getValue] kx0 ky0 kx1 ky1
  lappend keepouts [list $owner $kx0 $ky0 $kx1 $ky1]
  set box [$inst getBBox]
  set depth(west)  [expr {[$box xMin] - $kx0}]
  set depth(south) [expr {[$box yMin] - $ky0}]
  set depth(east)  [expr {$kx1 - [$box xMax]}]
  set depth(north) [expr {$ky1 - [$box yMax]}]
  set flush(west)  [expr {[$box xMin] <= [$core xMin]}]
  set flush(south) [expr {[$box yMin] <= [$core yMin]}]
  set flush(east)  [expr {[$box xMax] >= [$core xMax]}]
  set flush(north) [expr {[$box yMax] >= [$core yMax]}]
  foreach edge {west south east north} {
    if {$flush($edge)} continue
    if {[um $depth($edge)] < $keepout_side_min - 0.001} {
      lappend problems "$owner keeps [um $depth($edge)] um at its $edge edge against $keepout_side_min um"
    }
  }
}
verdict "keep-outs of 14 um or more on every edge" $problems

set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout owner kx0 ky0 kx1 ky1
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      lappend problems "[$inst getName] lies in the keep-out of $owner"
    }
  }
}
verdict "no cell in a keep-out" $problems

set problems {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $row_min * $dbu} {
    lappend problems "[$row getName] is [um [$box dx]] um long at ([um [$box xMin]], [um [$box yMin]])"
  }
  foreach keepout $keepouts {
    lassign $keepout owner kx0 ky0 kx1 ky1
    if {[$box xMin] < $kx1 && [$box xMax] > $kx0 && [$box yMin] < $ky1 && [$box yMax] > $ky0} {
      lappend problems "[$row getName] runs into the keep-out of $owner"
    }
  }
}
verdict "rows of 14 um or more, clear of keep-outs" $problems

# ======================================================================
# Pins
# ======================================================================

proc expand_ports {names} {
  set ports {}
  foreach name $names {
    if {[$::block findBTerm $name] ne "NULL"} {
      lappend ports $name
      continue
    }
    set bits {}
    foreach bterm [$::block getBTerms] {
      if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
        lappend bits [list $bit [$bterm getName]]
      }
    }
    if {$bits eq {}} {
      lappend ports $name
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set problems {}
set listed {}
foreach {edge names} [list west $west_order south $south_order] {
  set previous -1
  foreach port [expand_ports $names] {
    lappend listed $port
    set pin [pin_box $port]
    if {$pin eq {}} {
      lappend problems "$port is not placed"
      continue
    }
    lassign $pin layer x0 y0 x1 y1
    if {$layer ne $edge_layer($edge)} {
      lappend problems "$port is on $layer, not $edge_layer($edge)"
    }
    if {$edge eq "west"} {
      set on_edge [expr {$x0 == [$die xMin]}]
      set position [expr {($y0 + $y1) / 2}]
    } else {
      set on_edge [expr {$y0 == [$die yMin]}]
      set position [expr {($x0 + $x1) / 2}]
    }
    if {!$on_edge} {
      lappend problems "$port is not on the $edge edge"
    }
    if {$position <= $previous} {
      lappend problems "$port is out of order on the $edge edge"
    }
    set previous $position
    if {$edge eq "west" && $outline eq "base" && $y1 > 0.98 * [$die dy]} {
      lappend problems "$port lies above 98 % of the west edge at [um $y1] um"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend problems "[$bterm getName] is on no planned edge"
  }
}
verdict "pin sides, layers and order" $problems

# ======================================================================
# Routing layers
# ======================================================================

set problems {}
if {$signal_layers ne "met1-met4" || $top_layer ne "met4"} {
  lappend problems "signal layers are $signal_layers, top layer $top_layer"
}
lassign [split $clock_layers -] clock_bottom clock_top
if {$clock_top ni {met3 met4}} {
  lappend problems "clock layers are $clock_layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "met5"} {
      lappend problems "[$net getName] has a route guide on met5"
      break
    }
  }
}
verdict "signals on met1 to met4 only" $problems

if {$failures > 0} {
  puts "floorplan check: $failures failed on $database"
  exit 1
}
puts "floorplan check: passed on $database, $opens open"
