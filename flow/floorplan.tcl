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
# port 0 faces north. The west column is mirrored as well (MY, or R180
# for MX), so that its port 0 address pins face the strip.
set macro_rows {
  {R0  u_token0   u_token1}
  {R0  u_net0     u_senone0}
  {R0  u_backptr  u_fanout}
  {MX  u_net1     u_senone1}
  {MX  u_token2   u_token3}
}
array set west_orient {R0 MY MX R180}

# Widths, west to east (um)
#   item        width     derivation
#   margin       10.12    die edge to core
#   corridor     30.36    pin buffers and wires, and the west column's
#                         port 1 address, north and south to the bands
#   512 x 32    683.10    u_net0, u_backptr, u_net1; u_token0 and
#                         u_token2 sit at its east edge
#   keep-out     14.26    side edge, 4 to 10 pins
#   strip          S      interfaces, control and lanes, between the
#                         columns so that both reach it over half a band
#   keep-out     14.26
#   256 x 32    479.78    flush with the core's east edge
# A west strip sent every wire of the east column across the west
# column's bands, and its global routes overflowed there at every die
# size tried (runs short-groute-2 to base-groute-1).
set core_margin_x  10.12
set corridor_width 30.36
set side_keepout   14.26
set fixed_width    [expr {$corridor_width + 683.10 + 2 * $side_keepout + 479.78}]

# Heights, south to north (um). A band lies between macro rows (band 1
# between rows 1 and 2), a channel along the south and north core
# edges. Bands keep rows of cells in their middle for the buffers at
# the SRAM pins; the rest of a band, and both channels, are routing
# only and belong to the macros' keep-outs. Both outlines stack their
# macros exactly alike, and the base outline's extra height goes into
# its north channel. Band rows in the base outline (23 against 11) held
# 39,900 um2 of placeable area more, and with the SRAM output buffers
# its routed cells filled only 41.3% of it (signoff-9). Every SRAM's top
# edge is moved up to 0.8 um above a multiple of 6.9 um, where its pins
# were found to route, so a band grows by up to 6.9 um. Band 3 was
# 38 um in the first short-outline trial and overflowed where the AXI
# wires from the west pins enter it.
#   space     height  rows   macro ports facing it
#   south     30.00    0     u_token0/1 port 0 (write only)
#   band 1    48.00    3     u_token0/1 port 1, u_net0 and u_senone0 port 0
#   band 2    56.00    3     u_net0 and u_senone0 port 1, u_backptr and u_fanout port 0
#   band 3    58.00    2     port 1 of u_backptr, u_fanout, u_net1, u_senone1,
#                            and the AXI wires from the west pins
#   band 4    48.00    3     u_net1 and u_senone1 port 0, u_token2/3 port 1
#   north     rest     0     u_token2/3 port 0 (write only)
set core_margin_y  10.88
set channel_heights {30.00 48.00 56.00 58.00 48.00}
set band_rows       {0 3 3 2 3 0}
set north_min 28.0

# Macro rows and band rows, south to north. The SRAM rows stack from the
# core's south edge, so their places do not depend on the die's size.
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set row_base $core_margin_y
set row_tops {}
set bottoms_of_rows {}
foreach row $macro_rows channel $channel_heights {
  lassign $row orient west east
  set row_base [expr {$row_base + $channel}]
  set row_top  $row_base
  set bottoms  {}
  foreach owner [list $west $east] {
    lassign [master_size $macro($owner)] width height
    set top [expr {ceil(($row_base + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    set macro_top($owner) $top
    set row_top [expr {max($row_top, $top)}]
    lappend bottoms [expr {$top - $height}]
  }
  lappend row_tops $row_top
  lappend bottoms_of_rows [tcl::mathfunc::min {*}$bottoms]
  set row_base $row_top
}

set band_edges {}
foreach index {1 2 3 4} {
  set below [lindex $row_tops [expr {$index - 1}]]
  set above [lindex $bottoms_of_rows $index]
  set rows_height [expr {[lindex $band_rows $index] * $row_height}]
  set middle [expr {($below + $above) / 2}]
  set rows_y0 [expr {$core_margin_y + [snap [expr {$middle - $rows_height / 2 - $core_margin_y}] $row_height round]}]
  lappend band_edges [list $rows_y0 [expr {$rows_y0 + $rows_height}]]
}

# ----------------------------------------------------------------------
# Strip width from the routed cell area
# ----------------------------------------------------------------------

# The strip is sized so that the routed cell area fills the placeable
# area of the base outline at the target utilization. The area is the
# sign-off cell area of signoff-9's base outline (377,550 um2) and its
# taps (16,472 um2). The placeable area is the strip over the core's
# height, the band rows across both columns, and the corridor's rows
# beside rows 2 to 4 (16.1 um wide). The die stays within the
# specification's ceiling, which takes precedence over the utilization
# target.
set routed_cell_area   394022.0
set target_utilization 0.43
set die_area_max       3930000.0

proc die_height {die_width outline} {
  set height [snap [expr {1.5 * $die_width}] $::row_height]
  if {$outline eq "short"} {
    set height [expr {$height - [snap [expr {0.02 * $height}] $::row_height]}]
  }
  return $height
}

proc placeable_area {strip outline} {
  set die_width [expr {2 * $::core_margin_x + $::fixed_width + $strip}]
  set core_height [expr {[die_height $die_width $outline] - 2 * $::core_margin_y}]
  set edges $::band_edges
  set band_height 0.0
  foreach band $edges {
    set band_height [expr {$band_height + [lindex $band 1] - [lindex $band 0]}]
  }
  set corridor_height [expr {[lindex $edges 3 0] - [lindex $edges 0 1]
                             - ([lindex $edges 1 1] - [lindex $edges 1 0])
                             - ([lindex $edges 2 1] - [lindex $edges 2 0])}]
  return [expr {$strip * $core_height + $::fixed_width * $band_height
                + ($::corridor_width - $::side_keepout) * $corridor_height}]
}

# Base outline first, in steps of a site
set strip_width 200.0
while {[placeable_area $strip_width base] * $target_utilization < $routed_cell_area} {
  set strip_width [expr {$strip_width + $site_width}]
}

# The macro rows stack from the south edge, so the shorter outline's
# north channel shrinks with the die. The strip widens until that
# channel keeps its minimum, even where the utilization target alone
# would allow a narrower one.
proc north_channel {strip outline} {
  set die_width [expr {2 * $::core_margin_x + $::fixed_width + $strip}]
  return [expr {[die_height $die_width $outline] - $::core_margin_y - [lindex $::row_tops end]}]
}
while {[north_channel $strip_width short] < $north_min} {
  set strip_width [expr {$strip_width + $site_width}]
}

set die_width [expr {2 * $core_margin_x + $fixed_width + $strip_width}]
while {$die_width * [die_height $die_width base] > $die_area_max} {
  set strip_width [expr {$strip_width - $site_width}]
  set die_width [expr {2 * $core_margin_x + $fixed_width + $strip_width}]
}
set die_height [die_height $die_width $outline]
set expected_placeable [placeable_area $strip_width $outline]
puts [format "floorplan  strip %.2f um  die %.2f x %.2f um (%.0f um2)  placeable %.0f um2  utilization %.1f %% at %.0f um2" \
  $strip_width $die_width $die_height [expr {$die_width * $die_height}] $expected_placeable \
  [expr {100.0 * $routed_cell_area / $expected_placeable}] $routed_cell_area]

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

# The west column's east edge, on the manufacturing grid
set west_x1 [expr {round(($core_x0 + $corridor_width + 683.10) * 200) / 200.0}]

foreach row $macro_rows {
  lassign $row orient west east
  foreach owner [list $west $east] {
    lassign [master_size $macro($owner)] width height
    if {$owner eq $west} {
      set x [expr {$west_x1 - $width}]
      set macro_orient $west_orient($orient)
    } else {
      set x [expr {$core_x1 - $width}]
      set macro_orient $orient
    }
    place_macro -macro_name [$macro($owner) getName] -location [list $x [expr {$macro_top($owner) - $height}]] \
      -orientation $macro_orient -exact
  }
}
set north_height [expr {$core_y1 - [lindex $row_tops end]}]
if {$north_height < $north_min} {
  error "north channel of $north_height um, under $north_min um"
}

# ======================================================================
# Keep-outs and rows
# ======================================================================

# A macro's keep-out reaches 14.26 um into the strip and, in a band, up
# to the rows that the band keeps in its middle. It reaches the core
# edge on the south and north channels and west of u_token0 and
# u_token2. Beside rows 2 to 4, where the west pins lie, the corridor
# keeps 16.1 um of rows for the pins' buffers.
# The box is kept as the macro's keepout property (DBU), not as a halo,
# which tapcell would apply to every side at its largest.
foreach row $macro_rows index {0 1 2 3 4} {
  lassign $row orient west east
  foreach owner [list $west $east] {
    set inst $macro($owner)
    set bbox [$inst getBBox]
    set x0 [expr {double([$bbox xMin]) / $dbu}]
    set x1 [expr {double([$bbox xMax]) / $dbu}]
    if {$owner eq $west} {
      set kx0 [expr {$index in {1 2 3} ? $x0 - $side_keepout : $core_x0}]
      set kx1 [expr {$x1 + $side_keepout}]
    } else {
      set kx0 [expr {$x0 - $side_keepout}]
      set kx1 $core_x1
    }
    set ky0 [expr {$index == 0 ? $core_y0 : [lindex $band_edges [expr {$index - 1}] 1]}]
    set ky1 [expr {$index == 4 ? $core_y1 : [lindex $band_edges $index 0]}]
    set keepout [list [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]]
    odb::dbStringProperty_create $inst keepout $keepout
    set keepout_box($owner) $keepout
    lappend keepouts $keepout
  }
}

# The keep-outs must leave the placeable area that sized the strip
lassign [utilization] cell_area placeable percent
if {abs($placeable - $expected_placeable) > 0.002 * $expected_placeable} {
  error [format "placeable area %.0f um2 against %.0f um2 derived for the strip" $placeable $expected_placeable]
}

# The rows of the bands and of the corridor are for the buffers at the
# SRAM and port pins. In a first placement with six rows a band, logic
# spread along the bands, and its wires to other bands crossed the
# macros, which block met1 to met4 (1,907 global-route overflows). Soft
# blockages keep global placement out of them and let the legaliser put
# the repair and port buffers there.
set strip_x0 [lindex $keepout_box(u_net0) 2]
set strip_x1 [lindex $keepout_box(u_senone0) 0]
foreach band $band_edges {
  lassign $band rows_y0 rows_y1
  foreach span [list [list [dbu $core_x0] $strip_x0] [list $strip_x1 [dbu $core_x1]]] {
    lassign $span x0 x1
    set blockage [odb::dbBlockage_create $block $x0 [dbu $rows_y0] $x1 [dbu $rows_y1]]
    $blockage setSoft
  }
}
set corridor_y0 [lindex $keepout_box(u_net0) 1]
set corridor_y1 [lindex $keepout_box(u_net1) 3]
set blockage [odb::dbBlockage_create $block [dbu $core_x0] $corridor_y0 [lindex $keepout_box(u_net0) 0] $corridor_y1]
$blockage setSoft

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
#   clk aclk rst_n aresetn irq scan_en test_mode             800.07 - 855.27
#   scan_in[0:7]                                             864.47 - 928.87
#   scan_out[0:7]                                            938.07 - 1002.47
set south_ports [group_ports {clk aclk rst_n aresetn irq scan_en test_mode scan_in scan_out}]
place_edge_pins $south_ports met2 south 800.07 9.2

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}

write_db $result_dir/2_floorplan.odb
