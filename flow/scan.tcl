# ======================================================================
# scan.tcl: scan flop replacement and chain stitching
# ======================================================================

# The procedures are not named scan_replace, so that OpenROAD's own
# command of that name stays available.

# ======================================================================
# Replacement, after the floorplan
# ======================================================================

proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> cell]} {
      lappend flops $inst $cell
    }
  }

  foreach {inst cell} $flops {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$cell]
    if {$twin eq "NULL"} {
      error "no scan twin for sky130_fd_sc_hd__$cell ($name)"
    }
    set origin [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    $scan setOrient $orient
    $scan setLocation {*}$origin
    $scan setPlacementStatus $status
  }

  puts "scan: [expr {[llength $flops] / 2}] flops replaced by their scan twins"
}

# ======================================================================
# Stitching, after global placement
# ======================================================================

# the clock port of a flop, traced back through buffers and clock gates
proc scan_clock_port {net} {
  while {[$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock net [$net getName] is driven by [$driver getName], which is no buffer or clock gate"
    }
    set net [$input getNet]
  }
  return [[$net get1stBTerm] getName]
}

# serpentine order in bands twice the mean flop spacing high
proc scan_order {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set band   [expr {max(1, int(2.0 * sqrt(double($width) * $height / [llength $flops])))}]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {($y - $bottom) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# the first stage of a reset synchroniser, whose D is tied
proc scan_first_stage {inst} {
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a flop behind a clock gate, whose clock the tree brings earlier
proc scan_gated {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A chain's end flop is a port register, timed against the mean clock
# arrival with little room for skew. A gated flop there (run
# base-route-7: 0.57 ns early at the slow corner) or a synchroniser's
# first stage at the tail swaps places with the nearest flop that is
# neither.
proc scan_end_ok {inst tail} {
  if {[scan_gated $inst]} {
    return 0
  }
  return [expr {!$tail || ![scan_first_stage $inst]}]
}

proc scan_fix_end {chain position index} {
  set tail [expr {$position > 0}]
  if {[scan_end_ok [lindex $chain $position] $tail]} {
    return $chain
  }
  set step [expr {$tail ? -1 : 1}]
  for {set other [expr {$position + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
    if {[scan_end_ok [lindex $chain $other] $tail]} {
      set moved [lindex $chain $other]
      set chain [lreplace $chain $other $other [lindex $chain $position]]
      return [lreplace $chain $position $position $moved]
    }
  }
  error "chain $index has no flop that can end it"
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Domains
  set domains [dict create clk {} aclk {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
      error "[$inst getName] is clocked from $port, which has no chain"
    }
    dict lappend domains $port $inst
  }

  # Chains 0 to 6 share the clk flops, chain 7 takes the aclk flops
  set clk_flops [scan_order [dict get $domains clk]]
  set count     [llength $clk_flops]
  set chains    {}
  for {set index 0} {$index < 7} {incr index} {
    set first [expr {$index * $count / 7}]
    set last  [expr {($index + 1) * $count / 7 - 1}]
    lappend chains [lrange $clk_flops $first $last]
  }
  lappend chains [scan_order [dict get $domains aclk]]

  set index 0
  foreach chain $chains {
    set chain [scan_fix_end $chain 0 $index]
    set chain [scan_fix_end $chain [expr {[llength $chain] - 1}] $index]

    # Scan input
    set port   [$block findBTerm "scan_in\[$index\]"]
    set source [$port getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_in\[$index\]"]
      $port connect $source
    }

    # Flops
    foreach inst $chain {
      [$inst findITerm SCD] connect $source
      set output [$inst findITerm Q]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $source
      }
    }

    # Scan output, whose tie from the RTL is removed
    set port [$block findBTerm "scan_out\[$index\]"]
    set dead [list [$port getNet]]
    $port disconnect
    $port connect $source
    while {[llength $dead]} {
      set dead [lassign $dead net]
      if {$net eq "NULL" || [$net getBTermCount] > 0} continue
      set drivers {}
      set loaded  0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          set loaded 1
        }
      }
      if {$loaded} continue
      foreach driver $drivers {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
    }

    puts "scan: chain $index holds [llength $chain] flops"
    incr index
  }
}

# ======================================================================
# Scan enable tree, after stitching
# ======================================================================

# scan_en is held constant by the SDC of every mode, so neither
# buffer_ports nor repair_design buffers it, and the port would drive
# its 7,255 loads itself. The loads are split into local groups of at
# most 32 behind a buffer at each group's centre, level by level, and a
# buffer at the pin drives the top level. Built ahead of the placement
# repair, the tree is seen by every later stage.
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc build_scan_enable_tree {} {
  set fanout_limit 32
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set level  0
  while {1} {
    set source [$block findNet scan_en]
    set loads {}
    foreach iterm [$source getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $fanout_limit} break
    set index 0
    foreach group [split_groups $loads $fanout_limit] {
      set inst [odb::dbInst_create $block $master scan_en_buffer_${level}_$index]
      set net  [odb::dbNet_create $block scan_en_net_${level}_$index]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$inst findITerm X] connect $net
      [$inst findITerm A] connect $source
      set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
    }
    puts "scan: scan_en level $level holds $index buffers"
    incr level
  }
  global_connect

  set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net scan_en \
    -location [list [expr {([$pin xMin] + [$pin xMax]) / 2000.0}] [expr {[$pin yMax] / 1000.0 + 5.0}]] \
    -buffer_name scan_en_pin_buffer -net_name scan_en_pin_net
}

# A netlist whose flops already have their scan inputs connected, such
# as the base outline's scan netlist read by the shorter outline
proc scan_chains_stitched {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set input [$inst findITerm SCD]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
