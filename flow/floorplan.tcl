# ======================================================================
# floorplan.tcl: outline, macros, keep-outs, rows, taps and pins
# ======================================================================

source [file dirname [info script]]/setup.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design vsd

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set site  [[lindex [[ord::get_db] getLibs] 0] findSite $site_name]

set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc snap {microns grid {mode round}} {
  return [expr {[tcl::mathfunc::$mode [expr {double($microns) / $grid}]] * $grid}]
}

# ======================================================================
# Outline
# ======================================================================

# Macros by owner instance
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {([^./]+)[./]u_macro$} [$inst getName] -> owner]} {
    set macro($owner) $inst
  }
}

# Rows of macros, south to north, west to east. R0 puts port 0 on the
# south edge and port 1 on the north edge; MX turns a macro over so that
# port 0 faces north.
set macro_rows {
  {R0  u_token0   u_token1}
  {R0  u_net0     u_senone0}
  {R0  u_backptr  u_fanout}
  {MX  u_net1     u_senone1}
  {MX  u_token2   u_token3}
}

# Widths, west to east (um)
#   item        width     derivation
#   margin       10.12    die edge to core, room for the east pins' wires
#   strip       400.20    interface, control and lane arithmetic
#   keep-out     14.26    west edge of the left column, 9 or 10 pins
#   512 x 32    683.10    u_net0, u_backptr, u_net1
#   gap         130.18    keep-outs of 14.26 and 101.66 of rows, kept for
#                         the vertical wires between the bands
#   256 x 32    479.78    flush with the core's east edge, no rows beside it
#   core       1707.52
#   die        1727.76
# Trial global routes of the short outline overflowed over the macros of
# rows 2 to 4: with a 330 um strip and a 60 um gap by 30,000 (vertical
# wires between bands), and with the gap at 130 um by 10,000 beside the
# strip's crowded middle. The strip was widened for that, and the die
# height, at 1.5 times the width, grows with it.
set core_margin_x  10.12
set strip_width    400.20
set column_gap     130.18

# Heights, south to north (um). Channels are the space between macro rows
# (band 1 between rows 1 and 2) and along the south and north core edges,
# keep-outs included. Every SRAM's top edge is moved up to 0.8 um above a
# multiple of 6.9 um, where its pins were found to route, so a channel
# grows by up to 6.9 um. The short outline takes 8.16 um from each.
#   channel   base     short   macro ports facing it
#   south      48.96   40.80   u_token0/1 port 0
#   band 1     89.76   81.60   u_token0/1 port 1, u_net0 and u_senone0 port 0
#   band 2    114.24  106.08   u_net0 and u_senone0 port 1, u_backptr and u_fanout port 0
#   band 3    114.24  106.08   port 1 of u_backptr, u_fanout, u_net1, u_senone1
#   band 4     89.76   81.60   u_net1 and u_senone1 port 0, u_token2/3 port 1
#   north      rest    rest    u_token2/3 port 0 (55.1 and 44.8)
# Bands 2 and 3 carry most of the strip's wires to the east column and
# were the most crowded in a trial global route, so they are the widest.
set core_margin_y  10.88
array set channel_heights {
  base   {48.96  89.76 114.24 114.24 89.76}
  short  {40.80  81.60 106.08 106.08 81.60}
}
set die_width  [expr {2 * $core_margin_x + $strip_width + 14.26 + 683.10 + $column_gap + 479.78}]
set die_height [snap [expr {1.5 * $die_width}] $row_height]
if {$outline eq "short"} {
  set die_height [expr {$die_height - [snap [expr {0.02 * $die_height}] $row_height]}]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
  -site      $site_name
source $platform_dir/make_tracks.tcl
prepare_design

# ======================================================================
# Macros
# ======================================================================

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set left_x   [expr {$core_x0 + $strip_width + 14.26}]
set row_base $core_y0
foreach row $macro_rows channel $channel_heights($outline) {
  lassign $row orient west east
  set row_base [expr {$row_base + $channel}]
  set row_top  $row_base
  foreach owner [list $west $east] {
    set master [$macro($owner) getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set top    [expr {ceil(($row_base + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set x      [expr {$owner eq $west ? $left_x : $core_x1 - $width}]
    place_macro -macro_name [$macro($owner) getName] -location [list $x [expr {$top - $height}]] \
      -orientation $orient -exact
    set row_top [expr {max($row_top, $top)}]
  }
  set row_base $row_top
}

# ======================================================================
# Keep-outs and rows
# ======================================================================

# Each edge keeps cells off for one met3 track (0.68 um) for every two
# signal pins on it, at least 14 um, rounded out to the row and site grid.
# The box is kept as the macro's keepout property (DBU), not as a halo,
# which tapcell would apply to every side at its largest.
# 256 x 32: 74 pins on the port 0 edge (25.2 um), 34 on the port 1 edge.
# 512 x 32: 72 and 35 pins. Side edges carry 4 to 10 pins.
set keepout_min 14.0
foreach owner [lsort [array names macro]] {
  set inst   $macro($owner)
  set master [$inst getMaster]
  set mirror [expr {[$inst getOrient] eq "MX"}]
  array set pins {west 0 south 0 east 0 north 0}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr pins([expr {$mirror ? "north" : "south"}])
    } elseif {[$box yMax] == [$master getHeight]} {
      incr pins([expr {$mirror ? "south" : "north"}])
    } elseif {[$box xMin] == 0} {
      incr pins(west)
    } else {
      incr pins(east)
    }
  }
  set bbox [$inst getBBox]
  set x0 [expr {double([$bbox xMin]) / $dbu}]
  set y0 [expr {double([$bbox yMin]) / $dbu}]
  set x1 [expr {double([$bbox xMax]) / $dbu}]
  set y1 [expr {double([$bbox yMax]) / $dbu}]
  foreach edge {west south east north} {
    set depth($edge) [expr {max($keepout_min, 0.34 * $pins($edge))}]
  }
  set kx0 [expr {$core_x0 + [snap [expr {$x0 - $depth(west) - $core_x0}] $site_width floor]}]
  set ky0 [expr {$core_y0 + [snap [expr {$y0 - $depth(south) - $core_y0}] $row_height floor]}]
  set kx1 [expr {$core_x0 + [snap [expr {$x1 + $depth(east) - $core_x0}] $site_width ceil]}]
  set ky1 [expr {$core_y0 + [snap [expr {$y1 + $depth(north) - $core_y0}] $row_height ceil]}]
  set keepout [list [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]]
  odb::dbStringProperty_create $inst keepout $keepout
  set keepout_box($owner) $keepout
  lappend keepouts $keepout
}

# The gap between the macro columns of rows 2 to 4 carries the vertical
# wires between bands, so a soft blockage keeps logic out of it and lets
# only repair buffers in.
set gap_x0 [lindex $keepout_box(u_net0) 2]
set gap_x1 [lindex $keepout_box(u_senone0) 0]
set gap_y0 [[$macro(u_senone0) getBBox] yMin]
set gap_y1 [[$macro(u_net1) getBBox] yMax]
set gap_blockage [odb::dbBlockage_create $block $gap_x0 $gap_y0 $gap_x1 $gap_y1]
$gap_blockage setSoft

# Rows are cut at the keep-outs. A piece under 14 um could take no tap,
# so the outline must leave none.
set row_min [dbu 14.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 < [$box yMax] && $ky1 > [$box yMin] && $kx0 < [$box xMax] && $kx1 > [$box xMin]} {
      lappend cuts [list $kx0 $kx1]
    }
  }
  if {$cuts eq {}} continue
  set pieces {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cut_x0 cut_x1
    if {$cut_x0 > $start} {
      lappend pieces [list $start $cut_x0]
    }
    set start [expr {max($start, $cut_x1)}]
  }
  if {$start < [$box xMax]} {
    lappend pieces [list $start [$box xMax]]
  }
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  foreach piece $pieces {
    lassign $piece piece_x0 piece_x1
    if {$piece_x1 - $piece_x0 < $row_min} {
      error "row $name keeps a piece of [expr {($piece_x1 - $piece_x0) / double($dbu)}] um at x = [expr {$piece_x0 / double($dbu)}]"
    }
    odb::dbRow_create $block ${name}_$piece_x0 $site $piece_x0 $y $orient HORIZONTAL \
      [expr {($piece_x1 - $piece_x0) / [$site getWidth]}] [$site getWidth]
  }
}

# ======================================================================
# Scan flops and taps
# ======================================================================

source [file dirname [info script]]/scan.tcl
replace_scan_flops

tapcell -distance 14 -tapcell_master $tap_master

# ======================================================================
# Pins
# ======================================================================

# Ports of a group in order: a scalar by name, a bus from bit 0 up
proc group_ports {names} {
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
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc place_edge_pins {ports layer_name edge start pitch} {
  set layer  [[ord::get_db_tech] findLayer $layer_name]
  set width  [expr {double([$layer getWidth]) / $::dbu}]
  set depth  1.0
  set offset $start
  foreach port $ports {
    if {$edge eq "west"} {
      place_pin -pin_name $port -layer $layer_name -location [list [expr {$depth / 2}] $offset] \
        -pin_size [list $depth $width]
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list $offset [expr {$depth / 2}]] \
        -pin_size [list $width $depth]
    }
    set offset [expr {$offset + $pitch}]
  }
  return $offset
}

# West pins, south to north, on met3, eight tracks apart (5.44 um) and
# four tracks more between groups. They face the scorer and keep their
# place in both outlines.
#   group      ports, each bus from bit 0                         y (um)
#   score      score_valid score_ready score_data                 850.34 - 1029.86
#   word end   word_end_valid word_end_ready word_end_data       1038.02 - 1217.54
#   AXI write  axi_awaddr axi_awvalid axi_awready axi_wdata      1225.70 - 1535.78
#              axi_wstrb axi_wvalid axi_wready axi_bresp
#              axi_bvalid axi_bready
#   AXI read   axi_araddr axi_arvalid axi_arready axi_rdata      1543.94 - 1821.38
#              axi_rresp axi_rvalid axi_rready
set west_groups {
  {score_valid score_ready score_data}
  {word_end_valid word_end_ready word_end_data}
  {axi_awaddr axi_awvalid axi_awready axi_wdata axi_wstrb axi_wvalid axi_wready axi_bresp axi_bvalid axi_bready}
  {axi_araddr axi_arvalid axi_arready axi_rdata axi_rresp axi_rvalid axi_rready}
}
set y 850.34
foreach group $west_groups {
  set y [place_edge_pins [group_ports $group] met3 west $y 5.44]
  set y [expr {$y + 2.72}]
}

# South pins, west to east under the strip, on met2, twenty tracks
# apart (9.2 um)
#   ports                                                    x (um)
#   clk aclk rst_n aresetn irq scan_en test_mode              60.03 - 115.23
#   scan_in[0:7]                                             124.43 - 188.83
#   scan_out[0:7]                                            198.03 - 262.43
set south_ports [group_ports {clk aclk rst_n aresetn irq scan_en test_mode scan_in scan_out}]
place_edge_pins $south_ports met2 south 60.03 9.2

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

write_db $result_dir/2_floorplan.odb
