# ======================================================================
# cts.tcl: clock trees, latency report and timing repair
# ======================================================================

source [file dirname [info script]]/setup.tcl
load_stage 4_place

# ======================================================================
# Clock trees
# ======================================================================

set_placement_padding -masters $tie_master -left 1 -right 1

# Inverters on the clock paths are cloned beside their loads first, so
# that the tree is built through buffers only.
repair_clock_inverters

# The SRAM clock pins are sinks of the clk tree like the capture
# registers beside them, so both are balanced to one insertion delay.
# Non-default rules are left off: repair after the tree stopped on the
# tree's rules in earlier trials of this OpenROAD release.
clock_tree_synthesis \
  -root_buf              sky130_fd_sc_hd__clkbuf_16 \
  -buf_list              {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size  20 \
  -sink_clustering_max_diameter 60 \
  -balance_levels \
  -apply_ndr             none \
  -repair_clock_nets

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
# behind it: on base-cts-4 the gated registers came 0.9 ns early to
# 0.4 ns late against the ungated ones (4.40 to 4.69 ns), and the SRAM
# clock pins 1.0 ns early, on leaf nets shared across macros. Delay
# cells at each early gate's clock input, and one at each early SRAM
# clock pin, bring them to within a tenth of a nanosecond. Late gates
# stay as they are: taking out the tree buffer in front of one, with
# remove_buffers, upset the arrivals of the whole tree in a trial.
set delay_cells {
  0.85 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.50 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.30 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.10 sky130_fd_sc_hd__clkbuf_1
}
set balance_tolerance 0.10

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

proc clock_driver {iterm} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# the clock gate that a register's clock passes, or nothing
proc register_gate {inst} {
  set driver [clock_driver [$inst findITerm CLK]]
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match *__sdlclkp_* $master]} {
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

set block [ord::get_db_block]
set stages 0
for {set pass 0} {$pass < 4} {incr pass} {
  set arrivals [clock_arrivals]
  set ungated {}
  set gated [dict create]
  dict for {inst arrival} $arrivals {
    set gate [register_gate $inst]
    if {$gate eq ""} {
      lappend ungated $arrival
    } else {
      dict lappend gated $gate $arrival
    }
  }
  set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]

  # Gates and SRAM pins, each with the input that takes the delay cell
  # and its arrival
  set balance_points {}
  dict for {gate times} $gated {
    lappend balance_points [$gate findITerm CLK] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
      set iterm [$inst findITerm $pin]
      set vertex [lindex [[sta::find_pin [$inst getName]/$pin] vertices] 0]
      set times [dict get [::clock_arrival::at_vertex $vertex rise] clk]
      lappend balance_points $iterm [expr {[dict get $times slow] * 1e9}]
    }
  }

  set inserted 0
  foreach {iterm arrival} $balance_points {
    set gap [expr {$target - $arrival}]
    if {$gap <= $balance_tolerance} continue
    set inst [$iterm getInst]
    set box  [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -buffer_cell [pick_delay_cell $gap] \
      -load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] -location $location \
      -buffer_name clock_balance_$stages -net_name clock_balance_net_$stages
    incr stages
    incr inserted
  }
  puts [format "cts        balance pass %d: target %.3f ns, %d delay cells" $pass $target $inserted]
  if {$inserted == 0} break
  detailed_placement -max_displacement {600 300}
  estimate_parasitics -placement
}

# ======================================================================
# Clock roots and latency matching
# ======================================================================

# The tree's root sits at the centre of its sinks, far from the pin, and
# the driver outside the block (buf_4) took 1.6 ns over that wire in an
# earlier run. A strong buffer at each clock pin drives it instead.
proc pin_location {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {[$box yMax] / 1000.0 + 5.0}]]
}
foreach port {clk aclk} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $port -location [pin_location $port] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin_net
}
estimate_parasitics -placement

# aclk is clk divided outside the block and in phase with it at the
# pins, but its tree has a sixtieth of the sinks and a third of the
# depth. Clock delay buffers at its pin bring its mean arrival to within
# a quarter of a nanosecond under that of clk at the slow corner, so
# that the transfers between the clocks see little skew.
set target [mean_clock_arrival clk slow]
set stages 0
while {[mean_clock_arrival aclk slow] < $target - 0.25 && $stages < 24} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net aclk -location [pin_location aclk] \
    -buffer_name aclk_delay_$stages -net_name aclk_delay_net_$stages
  estimate_parasitics -placement
  incr stages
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
repair_timing -setup -setup_margin 0.05 -repair_tns 100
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
optimize_mirroring
check_placement -verbose

# ======================================================================
# Reports
# ======================================================================

read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_figures "cts func"
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
  > $result_dir/reports/cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock \
  > $result_dir/reports/cts_hold.rpt
report_clock_skew -setup >  $result_dir/reports/cts_skew.rpt
report_clock_skew -hold  >> $result_dir/reports/cts_skew.rpt

save_layout_image $result_dir/reports/cts.png
write_db $result_dir/4_cts.odb
