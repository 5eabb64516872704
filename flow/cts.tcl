# ======================================================================
# cts.tcl: clock trees, latency matching and timing repair
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 4_place

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Clock trees
# ======================================================================

set_placement_padding -masters $tie_master -left 1 -right 1

# Inverters on the clock paths are cloned beside their loads first, so
# that the tree is built through buffers only.
repair_clock_inverters

# ----------------------------------------------------------------------
# Small gated nets
# ----------------------------------------------------------------------

# The tree builder gives every gated net a tree of its own, however few
# its registers. A gate with up to twelve registers within 80 um drives
# them itself instead, as sdlclkp_4, and its net is kept out of the
# tree. Spread wider, nine registers gave 0.17 ns of slew (base-cts-15).
# set_cts_config -skip_nets stops on a typing error in this OpenROAD
# release, so the nets are handed to the tree builder directly.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}

# A gate of nine registers over 79.9 um gave 153.7 ps of clock slew at
# tt once routed (u_prune_merge.g_bin[27], signoff-7), while no gate of
# five registers, up to 86.7 um across, went over 150 ps. Gates of more
# than six registers therefore keep to the shorter span.
set own_gate_limit      12
set own_gate_span       80.0
set own_gate_wide       6
set own_gate_wide_span  60.0
set own_gate_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]
set own_gate_nets {}
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set registers [expr {[$net getITermCount] - 1}]
  set span_limit [expr {$registers > $own_gate_wide ? $own_gate_wide_span : $own_gate_span}]
  if {$registers > $own_gate_limit || [net_span $net] > $span_limit} continue
  $inst swapMaster $own_gate_master
  cts::set_skip_clock_nets $net
  lappend own_gate_nets $net
}
puts [format "cts        %d clock gates drive their registers without a tree" [llength $own_gate_nets]]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder puts SRAM clock pins on its macro tree, where one
# buffer served pins of two macros 421 um apart. They are taken off
# before the tree, and each gets a leaf buffer of its own after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The root is clkbuf_16 and the levels below it clkbuf_8, sized again
# after the tree. Leaf clusters hold up to 12 registers within 45 um,
# and up to four clock gates within 40 um. Dummy loads are left out,
# since the gated branches are matched later by delay cells.
# Non-default rules are left off, because repair after the tree stopped
# on them in earlier trials of this OpenROAD release.
clock_tree_synthesis \
  -root_buf                      sky130_fd_sc_hd__clkbuf_16 \
  -tree_buf                      sky130_fd_sc_hd__clkbuf_8 \
  -buf_list                      {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_buffer        sky130_fd_sc_hd__clkbuf_8 \
  -sink_clustering_enable \
  -sink_clustering_size          12 \
  -sink_clustering_max_diameter  45 \
  -macro_clustering_size         4 \
  -macro_clustering_max_diameter 40 \
  -dont_use_dummy_load \
  -apply_ndr                     none \
  -repair_clock_nets

# The tree builder takes its characterization buffer, clkbuf_16, for
# the last level of each tree and for the 70 delay buffers of its own
# latency balancing, whatever -tree_buf says, and set_cts_config
# -delay_buffer_derate 0 left them all in (base-cts-13). Below the
# roots, a tree buffer is clkbuf_16 only where its net spans more than
# the trunk span or drives more than 12 loads, and clkbuf_8 elsewhere.
# As clkbuf_8, one such buffer drove 24 loads over 590 um with 0.59 ns
# of slew at tt (base-cts-14).
set level_masters [list [$db findMaster sky130_fd_sc_hd__clkbuf_8] [$db findMaster sky130_fd_sc_hd__clkbuf_16]]
set roots      {clkbuf_0_clk clkbuf_0_clk_regs clkbuf_regs_0_clk clkbuf_0_aclk}
set trunk_span 300.0

set sized [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}} continue
  if {[$inst getName] in $roots || ![regexp {^(delaybuf|clkbuf)_} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set strong [expr {[net_span $net] > $trunk_span || [$net getITermCount] - 1 > 12}]
  set level_master [lindex $level_masters $strong]
  if {[$level_master getName] ne $master} {
    $inst swapMaster $level_master
  }
  dict incr sized [$level_master getName]
}
puts "cts        tree buffers by size: $sized"

# ----------------------------------------------------------------------
# Tree walking
# ----------------------------------------------------------------------

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc is_gate {inst} {
  return [string match *__sdlclkp_* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {__(clkbuf|clkdlybuf4s)} [[$inst getMaster] getName]]
}

# the port that an input pin's clock comes from through buffers only
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [clock_driver $iterm]
    if {$driver eq "" || [is_gate $driver]} {
      return ""
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# nets of the tree below a port, gated branches included
proc tree_nets {port} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        set output [$inst findITerm GCLK]
      } elseif {[is_clock_buffer $inst]} {
        set output [$inst findITerm X]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------
# Delay buffers below row gates
# ----------------------------------------------------------------------

# The tree builder put one of its delay buffers between 12 row gates and
# part of their registers, which then arrived 0.23 to 0.27 ns after the
# gate's other registers (signoff-5's base tree). Balancing the gate's
# mean left both groups off target, and they were the earliest and
# latest sinks. Such a buffer is taken out, and its registers hang on
# the gate again.
set gate_buffers 0
foreach net $own_gate_nets {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_buffer [$iterm getInst]]} {
      lappend buffers [$iterm getInst]
    }
  }
  foreach buffer $buffers {
    set below [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$below getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $below
    incr gate_buffers
  }
}
puts "cts        delay buffers taken out below row gates: $gate_buffers"

# ----------------------------------------------------------------------
# Pin buffers and trunks
# ----------------------------------------------------------------------

# The tree's root sits at the centre of its sinks, 1.3 mm from the clk
# pin on the south edge. A clkbuf_16 at each clock pin drives the trunk,
# with a clkbuf_16 repeater every 400 um at most towards the centre of
# the trunk's loads. Unbroken, the trunk gave 0.33 ns of slew at tt at
# the root (base-cts-12).
proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5.0}]]
}

set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_step   400.0
foreach port {clk aclk} {
  set buffer [insert_buffer -buffer_cell $trunk_master -net $port -location [pin_location $port] \
    -buffer_name ${port}_pin_buffer_ -net_name ${port}_pin_net_]
  set buffer [sta::sta_to_db_inst $buffer]
  set trunk [[$buffer findITerm X] getNet]
  lassign [iterm_point [$buffer findITerm X]] x0 y0
  set xs {}
  set ys {}
  foreach iterm [$trunk getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [iterm_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set repeaters [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $trunk_step)) - 1}]

  # From the root back to the pin, each repeater drives the last
  for {set index $repeaters} {$index >= 1} {incr index -1} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    set repeater [insert_buffer -buffer_cell $trunk_master -net [$trunk getName] -location $location \
      -buffer_name ${port}_trunk_${index}_ -net_name ${port}_trunk_net_${index}_]
    set trunk [[[sta::sta_to_db_inst $repeater] findITerm A] getNet]
  }
  puts [format "cts        %s trunk: %d repeaters over %.0f um" $port $repeaters \
    [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
}

# ----------------------------------------------------------------------
# Leaf nets
# ----------------------------------------------------------------------

# The tree builder clusters only the sinks of its largest nets, and
# some of its clusters run along a band. aclk's 95 registers, spread
# over 1.7 mm, hung straight on the last tree level (1.25 mm leaf nets,
# 285 ps at tt in base-cts-12), and a clk leaf net spanned 686 um. On
# every tree net with a sink further than the leaf reach from its
# driver, the sinks are grouped within the leaf radius. On a leaf net,
# the largest group keeps the driver, moved to its centre, and every
# other group gets a buffer of its own beside the driver's, so that
# the depth stays the same. Sinks that hang on a net between tree
# levels that spans more than the reach get a buffer below it, as a
# cluster would.
set leaf_reach  100.0
set leaf_radius 40.0
set leaf_limit  16

proc sink_groups {sinks radius limit} {
  set left [lsort -real -index 1 $sinks]
  set groups {}
  while {[llength $left]} {
    lassign [lindex $left 0] seed sx sy
    set group {}
    set rest {}
    foreach sink $left {
      lassign $sink iterm x y
      if {[llength $group] < $limit && abs($x - $sx) + abs($y - $sy) <= $radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set left $rest
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

proc group_centre {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $group {
    lassign $sink iterm x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

set leaf_index 0
set leaf_moved 0
foreach port {clk aclk} {
  foreach net [tree_nets $port] {
    set driver ""
    set branches 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_clock_buffer [$iterm getInst]]} {
        incr branches
      } elseif {[$iterm isInputSignal]} {
        lassign [iterm_point $iterm] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]] || ![llength $sinks]} continue
    lassign [iterm_point $driver] dx dy
    set far [expr {$branches > 0 && [net_span $net] > $leaf_reach}]
    foreach sink $sinks {
      lassign $sink iterm x y
      if {abs($x - $dx) + abs($y - $dy) > $leaf_reach} {
        set far 1
      }
    }
    if {!$far} continue
    set groups [sink_groups $sinks $leaf_radius $leaf_limit]
    set parent ""
    if {$branches == 0} {
      set parent [[[$driver getInst] findITerm A] getNet]
      lassign [group_centre [lindex $groups 0]] x y
      [$driver getInst] setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
      set groups [lrange $groups 1 end]
      incr leaf_moved
    }
    foreach group $groups {
      set pins {}
      foreach sink $group {
        lappend pins [sta::find_pin [pin_name [lindex $sink 0]]]
      }
      set master [expr {[llength $group] > 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
      set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location [group_centre $group] \
        -buffer_name clock_leaf_${leaf_index}_ -net_name clock_leaf_net_${leaf_index}_]
      if {$parent ne ""} {
        set input [[sta::sta_to_db_inst $buffer] findITerm A]
        $input disconnect
        $input connect $parent
      }
      incr leaf_index
    }
  }
}
puts "cts        leaf buffers added: $leaf_index, leaf drivers moved: $leaf_moved"

# ----------------------------------------------------------------------
# SRAM leaf buffers
# ----------------------------------------------------------------------

# Each SRAM clock pin takes a clkbuf_4 beside it, fed from the net that
# feeds the leaf buffer of the nearest ungated clk register, so that the
# pin sees about the arrival of the registers around the macro.
set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [is_gate $inst]} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y $clock]
}
set sram_leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set index 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach register $registers {
    lassign $register rx ry clock
    lappend ranked [list [expr {abs($rx - $x) + abs($ry - $y)}] $clock]
  }
  set feed ""
  foreach candidate [lsort -integer -index 0 $ranked] {
    set clock [lindex $candidate 1]
    if {[clock_port $clock] ne "clk"} continue
    set feed [[[clock_driver $clock] findITerm A] getNet]
    break
  }
  set leaf [odb::dbInst_create $block $sram_leaf_master "sram_clock_leaf_$index"]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_net_$index"]
  $net setSigType CLOCK
  [$leaf findITerm A] connect $feed
  [$leaf findITerm X] connect $net
  $iterm connect $net
  incr index
}

# ----------------------------------------------------------------------
# Far loads
# ----------------------------------------------------------------------

# SRAM leaves sit 470 to 744 um from the strip, and the tree builder
# hung some leaves up to 1.65 mm from their driver. Such a wire on a
# tree net slowed its driver's near loads (0.3 to 0.39 ns of slew at tt
# on signoff-5's base tree, where they were most of the late balance
# points), and the 1.65 mm net came out 0.2 to 0.3 ns slower once
# routed and extracted than estimated. Loads further than the far reach
# from their driver are grouped, and each group gets a clkbuf_16 beside
# the driver, fed from the driver's own input so that the depth stays
# the same, and a further clkbuf_16 at most every two reaches on the
# way. The trunks keep their own repeaters. aclk is left as built: it
# has no balance points, and a repeater on the way to its one far leaf
# made that leaf its latest sink by 0.3 ns.
set far_reach  400.0
set far_master sky130_fd_sc_hd__clkbuf_16
set far_index  0
foreach net [tree_nets clk] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} continue
  if {[regexp {^clk_(pin_buffer|trunk)_} [[$driver getInst] getName]]} continue
  lassign [iterm_point $driver] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_point $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $far_reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  foreach group [sink_groups $far $leaf_reach $leaf_limit] {
    lassign [group_centre $group] gx gy
    set segments [expr {int(ceil((abs($gx - $dx) + abs($gy - $dy)) / (2 * $far_reach)))}]
    set pins {}
    foreach sink $group {
      lappend pins [sta::find_pin [pin_name [lindex $sink 0]]]
    }

    # From the group back to the driver, each buffer drives the last
    for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
      set fraction [expr {double($step) / $segments}]
      set location [list [expr {$dx + $fraction * ($gx - $dx)}] [expr {$dy + $fraction * ($gy - $dy)}]]
      set buffer [insert_buffer -buffer_cell $far_master -load_pins $pins -location $location \
        -buffer_name clock_far_${far_index}_ -net_name clock_far_net_${far_index}_]
      set input [[sta::sta_to_db_inst $buffer] findITerm A]
      set pins [list [sta::find_pin [pin_name $input]]]
      incr far_index
    }
    $input disconnect
    $input connect $parent
  }
}
puts "cts        far load buffers added: $far_index"

# Bands keep only a few rows, so a cell may have to move along them
# further than the legaliser's default reach.
detailed_placement -max_displacement {600 300}

# ======================================================================
# Constraints with the built tree
# ======================================================================

# Port budgets count from the mean arrival at the registers, which the
# SDC takes from the tree once it exists, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency -scenes slow -include_internal_latency > $result_dir/reports/cts_latency_tree.rpt

# ======================================================================
# Gated branches and SRAM clock pins
# ======================================================================

# The tree builder balances each clock gate's pin, not the registers
# behind it, the SRAM leaves hang on the tree one level early, and its
# own leaves spread over 0.67 ns (base-cts-16: 5.03 to 5.70 ns at the
# slow corner). Every clock gate, SRAM leaf and leaf buffer of ungated
# registers is a balance point, with the mean arrival of its sinks. The
# target is the arrival that 49 points in 50 reach, and each point that
# comes earlier takes a delay cell at its input, sized to the gap. With
# nine points in ten, register leaves of the register tree stayed up to
# 0.18 ns over the target, which set the spread.
#
# A point that comes later than the target by more than the tolerance
# is moved one level up the tree instead: its input joins the net that
# feeds its driver, and the next pass gives it a delay cell if it then
# comes early. Left as they were, gated branches with a tree of their
# own ended 0.3 to 0.47 ns over the target once routed, and set the
# 0.503 ns spread of signoff-20's base tree. Taking out the buffer in
# front of such a point with remove_buffers upset the arrivals of the
# whole tree in an earlier trial, so the buffer is removed only when
# the move leaves it without a load.
set delay_cells {
  0.85 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.50 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.30 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.10 sky130_fd_sc_hd__clkbuf_1
}
set balance_tolerance 0.08
set balance_quantile  0.98

# Arrival at each register clock pin at the slow corner, in ns
proc clock_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst findITerm CLK] ne "NULL"} {
      dict set arrivals $inst [expr {[dict get $corners slow] * 1e9}]
    }
  }
  return $arrivals
}

# the clock gate that a register's clock passes, or nothing
proc register_gate {inst} {
  set driver [clock_driver [$inst findITerm CLK]]
  while {$driver ne ""} {
    if {[is_gate $driver]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [[$input getNet] getBTermCount] > 0} {
      return ""
    }
    set driver [clock_driver $input]
  }
  return ""
}

proc pick_delay_cell {gap} {
  foreach {delay cell} $::delay_cells {
    if {$gap >= $delay} {
      return $cell
    }
  }
  return [lindex $::delay_cells end]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc delay_input {iterm gap index} {
  lassign [iterm_point $iterm] x y
  insert_buffer -buffer_cell [pick_delay_cell $gap] \
    -load_pins [sta::find_pin [pin_name $iterm]] -location [list $x $y] \
    -buffer_name clock_balance_${index}_ -net_name clock_balance_net_${index}_
}

# the net one level up the tree from a balance point, or nothing where
# that level is a trunk or a root
proc tree_parent {iterm} {
  set driver [clock_driver $iterm]
  if {$driver eq "" || ![is_clock_buffer $driver]} {
    return ""
  }
  set above [clock_driver [$driver findITerm A]]
  if {$above eq "" || ![is_clock_buffer $above]} {
    return ""
  }
  foreach inst [list $driver $above] {
    if {[$inst getName] in $::roots || [regexp {^(clk|aclk)_(pin_buffer|trunk)_|^clock_balance_} [$inst getName]]} {
      return ""
    }
  }
  return [[$driver findITerm A] getNet]
}

set stages 0
for {set pass 0} {$pass < 6} {incr pass} {
  set points [dict create]
  set ungated [dict create]
  dict for {inst arrival} [clock_arrivals] {
    set gate [register_gate $inst]
    if {$gate ne ""} {
      dict lappend points [$gate findITerm CLK] $arrival
    } else {
      dict lappend ungated [clock_driver [$inst findITerm CLK]] $arrival
    }
  }

  # Leaf buffers whose loads are all ungated registers
  dict for {leaf times} $ungated {
    if {$leaf eq "" || ![is_clock_buffer $leaf]} continue
    set net [[$leaf findITerm X] getNet]
    if {[$net getITermCount] - 1 == [llength $times]} {
      dict set points [$leaf findITerm A] $times
    }
  }
  foreach iterm $sram_pins {
    set vertex [lindex [[sta::find_pin [pin_name $iterm]] vertices] 0]
    set times [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    dict set points [[clock_driver $iterm] findITerm A] [expr {[dict get $times slow] * 1e9}]
  }

  set means [dict map {iterm times} $points {mean $times}]
  set ranked [lsort -real [dict values $means]]
  if {$pass == 0} {
    set target [lindex $ranked [expr {int($balance_quantile * ([llength $ranked] - 1))}]]
  }
  set inserted 0
  set lifted 0
  set left_drivers {}
  dict for {iterm arrival} $means {
    set gap [expr {$target - $arrival}]
    if {$gap < -$balance_tolerance} {
      set parent [tree_parent $iterm]
      if {$parent ne ""} {
        lappend left_drivers [clock_driver $iterm]
        $iterm disconnect
        $iterm connect $parent
        incr lifted
      }
      continue
    }
    if {$gap <= $balance_tolerance} continue
    delay_input $iterm $gap $stages
    incr stages
    incr inserted
  }
  foreach driver [lsort -unique $left_drivers] {
    set below [[$driver findITerm X] getNet]
    if {[$below getITermCount] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $below
    }
  }
  puts [format "cts        balance pass %d: %d points from %.3f to %.3f ns, target %.3f ns, %d delay cells, %d lifted" \
    $pass [dict size $means] [lindex $ranked 0] [lindex $ranked end] $target $inserted $lifted]
  if {$inserted == 0 && $lifted == 0} break
  detailed_placement -max_displacement {600 300}
  estimate_parasitics -placement
}

# ======================================================================
# aclk against clk
# ======================================================================

# aclk is clk divided outside the block and in phase with it at the
# pins, but its tree has a sixtieth of the sinks and half the depth.
# Delay cells at its pin, each chosen by the remaining gap, bring its
# mean arrival to within a tenth of a nanosecond of that of clk at the
# slow corner, so that transfers between the clocks see little skew.
set target [mean_clock_arrival clk slow]
set stages 0
set gap [expr {$target - [mean_clock_arrival aclk slow]}]
while {$gap > $balance_tolerance && $stages < 24} {
  insert_buffer -buffer_cell [pick_delay_cell $gap] -net aclk -location [pin_location aclk] \
    -buffer_name aclk_delay_${stages}_ -net_name aclk_delay_net_${stages}_
  estimate_parasitics -placement
  incr stages
  set gap [expr {$target - [mean_clock_arrival aclk slow]}]
}
puts [format "cts        mean arrival clk %.3f ns  aclk %.3f ns  after %d delay stages" \
  $target [mean_clock_arrival aclk slow] $stages]
detailed_placement -max_displacement {600 300}

read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_figures "cts func"
report_clock_latency -scenes slow -include_internal_latency > $result_dir/reports/cts_latency.rpt

# ======================================================================
# Timing repair
# ======================================================================

# Setup and hold in functional mode, then shift mode, where the scan
# inputs are selected and the clocks come in phase from the tester.
repair_timing -setup -setup_margin 0.20 -repair_tns 100
repair_timing -hold  -hold_margin  0.05

# In shift mode the reset synchronisers are bypassed, so the reset pins
# reach every flop within the 6 ns bound that the SDC sets.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
report_figures "cts shift before repair"
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.05
report_figures "cts shift"

detailed_placement -max_displacement {600 300}

# Mirroring and the reports run on the written database in a session of
# their own, as in the placement stage (flow/place.tcl).
write_db $result_dir/4_cts_legal.odb
exec openroad -exit -no_init -threads $::env(THREADS) [file dirname [info script]]/cts_mirror.tcl \
  >@ stdout 2>@ stderr
