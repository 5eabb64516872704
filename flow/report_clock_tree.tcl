# ======================================================================
# report_clock_tree.tcl: clock insertion delay and skew by sink group
# ======================================================================

source [file dirname [info script]]/setup.tcl

set stage    [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
set database $result_dir/$stage.odb
set clocks   {clk aclk}
set corners  {slow fast}

# Working limits of this flow for a built tree, with every SRAM clock
# pin counted as a sink. They are not limits of the specification.
set skew_limit     0.5
set mismatch_limit 0.3
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
if {[info exists ::env(CLOCK_MISMATCH_LIMIT)]} {
  set mismatch_limit $::env(CLOCK_MISMATCH_LIMIT)
}

set problems {}
proc conclude {} {
  foreach problem $::problems {
    puts "FAIL  $problem"
  }
  if {$::problems ne {}} {
    set count [llength $::problems]
    puts "clock tree: FAIL, $count [expr {$count == 1 ? "problem" : "problems"}] on $::database"
    exit 1
  }
  puts "clock tree: PASS on $::database"
  exit 0
}

# ======================================================================
# Design and parasitics
# ======================================================================

if {![file exists $database]} {
  lappend problems "no database $database"
  conclude
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
prepare_design

# The routed design is timed with its own extraction, every other stage
# with the placement estimate.
set spef_files {}
foreach corner $corners {
  set spef $result_dir/${stage}_$corner.spef
  if {[file exists $spef]} {
    lappend spef_files $corner $spef
  }
}
if {[llength $spef_files] == 2 * [llength $corners]} {
  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} elseif {$stage eq "6_final"} {
  lappend problems "no extracted parasitics ${stage}_<corner>.spef for every corner in $result_dir"
  conclude
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ======================================================================
# Built tree
# ======================================================================

# Without a tree the sinks hang on the net of the clock port itself,
# while clock_tree_synthesis leaves only its root buffer there.
foreach clock $clocks {
  set clock_object [get_clocks -quiet $clock]
  if {$clock_object eq {}} {
    lappend problems "$::env(FUNC_SDC) defines no clock $clock"
    continue
  }
  foreach source [get_property $clock_object sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "$clock comes from [get_full_name $source], which is no connected port"
      continue
    }
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [get_property $pin is_register_clock]} {
        incr direct
      }
    }
    if {$direct > 0} {
      lappend problems "$clock has no built tree: $direct sinks hang on the net of port [$bterm getName]"
    }
  }
}
if {$problems ne {}} {
  conclude
}

# ======================================================================
# Sink groups
# ======================================================================

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# SRAM read data can pass any combinational logic before it is captured
set read_pins {}
foreach name $macros {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
    if {[regexp {/dout[01]\[\d+\]$} [get_full_name $pin]]} {
      lappend read_pins $pin
    }
  }
}
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
set capture_cells {}
foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
  set name [get_full_name [sta::Pin_instance $pin]]
  if {[dict exists $register_cells $name] && $name ni $macros} {
    dict set capture_cells $name 1
  }
}
if {[dict size $capture_cells] == 0} {
  lappend problems "no register found behind the [llength $read_pins] SRAM read data pins"
}

proc sink_group {pin} {
  set name [get_full_name [sta::Pin_instance $pin]]
  if {$name in $::macros} {
    return sram
  } elseif {[dict exists $::capture_cells $name]} {
    return capture
  }
  return other
}

# ======================================================================
# Arrivals
# ======================================================================

# Arrivals come from the path tags of each corner, because a pin
# property gives the worst over all corners. The latency of a sink is
# taken midway between its early and late arrival, so the SDC's equal
# early and late derates (0.95 and 1.05) cancel.
sta::worst_slack_cmd max

set unparsed {}
set ideal {}
set incomplete {}
set unclocked {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  set group [sink_group $pin]
  if {$group eq "sram"} {
    lappend macro_pins [get_full_name $pin]
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag  [$path tag]
      if {![regexp {^\d+ (\S+) [v^](?:min|max) (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> corner clock edge kind]} {
        lappend unparsed "[get_full_name $pin]: $tag"
        continue
      }
      if {$kind eq "ideal"} {
        dict incr ideal $clock
        continue
      }
      set edge_time [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
      set time [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  if {$found eq {}} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock by_corner} $found {
    foreach corner $corners {
      if {![dict exists $by_corner $corner min] || ![dict exists $by_corner $corner max]} {
        dict incr incomplete "$clock at $corner"
        continue
      }
      set latency [expr {([dict get $by_corner $corner min] + [dict get $by_corner $corner max]) / 2}]
      lappend latencies($corner,$clock,$group) $latency
      lappend latencies($corner,$clock,all) $latency
      lappend extremes($corner,$clock) [list $latency [get_full_name $pin]]
    }
  }
}
foreach line [lrange $unparsed 0 9] {
  lappend problems "unparsed path tag at $line"
}
dict for {clock count} $ideal {
  lappend problems "$clock is ideal at $count sinks"
}
dict for {where count} $incomplete {
  lappend problems "$count sinks lack an early or late arrival of $where"
}
foreach pin $unclocked {
  if {[regexp {^([^/]+)/} $pin -> name] && $name in $macros} {
    lappend problems "SRAM clock pin $pin is reached by no clock"
  }
}
if {[llength $macro_pins] != 2 * [llength $macros]} {
  lappend problems "[llength $macro_pins] SRAM clock pins found on [llength $macros] macros"
}

# ======================================================================
# Report
# ======================================================================

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

array set group_title {
  sram    "SRAM clock pins"
  capture "SRAM read capture"
  other   "other registers"
  all     "all sinks"
}

puts "Clock tree of $database at stage $stage"
puts "Constraints $::env(FUNC_SDC), $parasitics parasitics, latency in ns midway between early and late arrival"
puts ""
set row "%-7s %-9s %-18s %6s %8s %8s %8s %8s %7s %6s"
puts [format $row corner clock sinks count min mean max spread limit result]
puts [string repeat - 96]
foreach corner $corners {
  foreach clock $clocks {
    if {![info exists latencies($corner,$clock,all)]} {
      lappend problems "$clock reaches no sink at $corner"
      puts [format $row $corner $clock "all sinks" 0 - - - - $skew_limit FAIL]
      continue
    }
    foreach group {sram capture other all} {
      if {![info exists latencies($corner,$clock,$group)]} continue
      lassign [spread $latencies($corner,$clock,$group)] count low mean high width
      set limit  {}
      set result {}
      if {$group eq "all"} {
        set mean_latency($corner,$clock) $mean
        set limit  $skew_limit
        set result [expr {$width > $skew_limit ? "FAIL" : "PASS"}]
        if {$result eq "FAIL"} {
          lappend problems [format "%s skew %.3f ns at %s over %.3f ns" $clock $width $corner $skew_limit]
        }
      }
      puts [format "%-7s %-9s %-18s %6d %8.3f %8.3f %8.3f %8.3f %7s %6s" \
        $corner $clock $group_title($group) $count $low $mean $high $width $limit $result]
    }
  }
  if {[info exists mean_latency($corner,clk)] && [info exists mean_latency($corner,aclk)]} {
    set mismatch [expr {$mean_latency($corner,clk) - $mean_latency($corner,aclk)}]
    set result [expr {abs($mismatch) > $mismatch_limit ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} {
      lappend problems [format "clk mean latency differs from aclk by %.3f ns at %s, over %.3f ns" \
        $mismatch $corner $mismatch_limit]
    }
    puts [format "%-7s %-9s %-18s %6s %8s %8.3f %8s %8s %7s %6s" \
      $corner clk-aclk "mean difference" {} {} $mismatch {} {} $mismatch_limit $result]
  }
}
puts [string repeat - 96]
foreach corner $corners {
  foreach clock $clocks {
    if {![info exists extremes($corner,$clock)]} continue
    set ranked [lsort -real -index 0 $extremes($corner,$clock)]
    puts [format "%-7s %-9s earliest %s (%.3f), latest %s (%.3f)" $corner $clock \
      [lindex $ranked 0 1] [lindex $ranked 0 0] [lindex $ranked end 1] [lindex $ranked end 0]]
  }
}
puts "[llength $unclocked] register clock pins are reached by no clock and are left out"
puts ""
conclude
