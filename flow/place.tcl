# ======================================================================
# place.tcl: timing-driven placement, repair and legalisation
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 3_pdn

# ======================================================================
# Buffers at the SRAM outputs
# ======================================================================

# An SRAM output may drive 27.56 fF, about 130 um of wire, and its
# capture register lies in the strip, 170 to 1,080 um away, since
# global placement keeps out of the band rows. Left to the repair, the
# shorter outline's outputs took 1,524 repeaters, 55% of band 3's rows
# in the west column, and the first one landed up to 264 um from its
# pin (signoff-5: 32 outputs over their load on global routes, 36 on
# extracted wires). So each output gets a buffer on the free sites
# nearest its pin, in the band rows in front of the macro, fixed before
# global placement. Registers placed there instead (run
# short-capture-1) brought their clock, scan and scan-enable wires into
# the bands, overflowed at the dense pins of u_token1 and left 25 more
# SRAM input buffers over 50 um from their pins. The base outline
# without them kept one output at 27.72 fF in signoff-8, so both
# outlines take them. The base outline inserts them, and they reach the
# shorter one through the scan netlist, which only places them again.
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Band rows and the sites that taps hold. The soft blockages of the
# band rows run east and west, the corridor's north and south.
set band_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box getDX] > [$box getDY]} {
    lappend band_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach band $band_boxes {
    lassign $band x0 y0 x1 y1
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend band_rows $row
      dict lappend rows_at [$box yMin] $row
      set row_sites($row) [string repeat 0 [$row getSiteCount]]
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} continue
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    set spacing [$row getSpacing]
    if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $spacing)}]
      set last  [expr {min([$row getSiteCount], ([$box xMax] - [$row_box xMin] + $spacing - 1) / $spacing) - 1}]
      set row_sites($row) [string replace $row_sites($row) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
    }
  }
}

# One buffer at every SRAM output that drives a load
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set buffer_sites  [expr {[$buffer_master getWidth] / [[lindex $band_rows 0] getSpacing]}]
set free          [string repeat 0 $buffer_sites]
set buffer_reach  60.0
set distances {}
set unplaced  0
set sram_output_buffers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getITermCount] < 2} continue
    lassign [$iterm getAvgXY] found pin_x pin_y

    # Band in front of the pin
    set band {}
    foreach box $band_boxes {
      lassign $box x0 y0 x1 y1
      set gap [expr {min(abs($y0 - $pin_y), abs($y1 - $pin_y))}]
      if {$pin_x >= $x0 && $pin_x <= $x1 && ($band eq {} || $gap < [lindex $band 0])} {
        set band [list $gap $y0 $y1]
      }
    }

    # Nearest free sites on either side of the pin in each of its rows
    set best {}
    foreach row $band_rows {
      set box [$row getBBox]
      if {$band eq {} || [$box yMin] < [lindex $band 1] || [$box yMax] > [lindex $band 2]} continue
      set spacing [$row getSpacing]
      set target  [expr {max(0, min([$row getSiteCount] - $buffer_sites,
                                     round(double($pin_x - [$box xMin]) / $spacing - $buffer_sites / 2.0)))}]
      foreach start [list [string last $free $row_sites($row) [expr {$target + $buffer_sites - 1}]] \
                          [string first $free $row_sites($row) $target]] {
        if {$start < 0} continue
        set x [expr {[$box xMin] + $start * $spacing}]
        set distance [expr {(abs($x + $buffer_sites * $spacing / 2.0 - $pin_x)
                             + abs(([$box yMin] + [$box yMax]) / 2.0 - $pin_y)) / $dbu}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $row $start $x]
        }
      }
    }
    if {$best eq {} || [lindex $best 0] > $buffer_reach} {
      incr unplaced
      continue
    }

    lassign $best distance row start x
    set loads {}
    foreach load [$net getITerms] {
      if {[$load getInst] ne $macro} {
        lappend loads [$load getInst]
      }
    }
    if {[llength $loads] == 1 && [string match sram_output_buffer* [[lindex $loads 0] getName]]} {
      set buffer [lindex $loads 0]
    } else {
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell [$buffer_master getName] -net [$net getName] \
        -buffer_name sram_output_buffer -net_name sram_output_net]]
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    lappend sram_output_buffers $buffer
    set row_sites($row) [string replace $row_sites($row) $start [expr {$start + $buffer_sites - 1}] \
      [string repeat 1 $buffer_sites]]
    lappend distances $distance
  }
}
puts [format "place      buffers at SRAM outputs: %d, farthest %.1f um from its pin, %d without room" \
  [llength $distances] [tcl::mathfunc::max 0 {*}$distances] $unplaced]

# ======================================================================
# Global placement
# ======================================================================

# conb_1 beside some cells breaks npc.2 in the GDS
set_placement_padding -masters $tie_master -left 1 -right 1

# The resizer takes delay cells for plain buffers unless they are left
# out. Only this stage leaves them out, since hold repair needs them.
set_dont_use {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# Routability-driven: the timing-driven placement alone left 68
# global-route overflows in bands 2 and 3 and the gap (run base-groute-1).
# The quick placement of CI leaves out the timing and routability loops
# and the repair below, which take most of the stage's half hour (the
# repair alone took 17 minutes). It keeps the floorplan, grid, port
# buffers, scan chains and legalisation that CI checks.
set quick [expr {[info exists ::env(PLACE_EFFORT)] && $::env(PLACE_EFFORT) eq "quick"}]
if {$quick} {
  global_placement -density 0.42 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density 0.42 -pad_left 1 -pad_right 1
}

# The SRAM output buffers are freed once the logic is placed around
# them, so that the legaliser can move one that a repair sizes up off
# the tap beside it. Left FIRM, a buf_6 at global route (signoff-9)
# and a buf_8 at the repair stage (signoff-8) stopped it (DPL-0033).
foreach buffer $sram_output_buffers {
  $buffer setPlacementStatus PLACED
}

# Tie cells beside their loads
# Synthesis makes one tie cell for each constant net, and in signoff-8
# the repair stage still found 22 tie loads to split, 16 of them on one
# high net. Each load gets a tie cell of its own here, before the scan
# netlist is written, so that both outlines carry them.
repair_tie_fanout -separation 2 $tie_master/HI
repair_tie_fanout -separation 2 $tie_master/LO

# ======================================================================
# Scan chains and repair
# ======================================================================

# Chains are stitched in placement order, ahead of the repair, so that
# their nets are repaired too. The shorter outline reads the base
# outline's scan netlist, written here, and keeps its chain order, so
# that both outlines share one netlist (DR-19).
source [file dirname [info script]]/scan.tcl
if {[scan_chains_stitched]} {
  puts "scan: chains taken as stitched in $::env(NETLIST)"
} else {
  stitch_scan_chains
  write_verilog -remove_cells [list $tap_master] $result_dir/4_scan.v
}
build_scan_enable_tree

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
if {!$quick} {
  repair_design
}

# ======================================================================
# Detailed placement
# ======================================================================

# Bands keep only a few rows, so a cell may have to move along them
# further than the legaliser's default reach.
detailed_placement -max_displacement {600 300}

# Mirroring and the reports run in a session of their own on the written
# database. In the placement's session optimize_mirroring turned 13,916
# or 13,917 cells of one legalized placement, depending on what had run
# before it in the process, so one register of the base outline lay
# either way round from run to run. On a database read afresh it gave
# one result in every try (runs/release-1.2.rst, section 9).
write_db $result_dir/4_place_legal.odb
exec openroad -exit -no_init -threads $::env(THREADS) [file dirname [info script]]/place_mirror.tcl \
  >@ stdout 2>@ stderr
