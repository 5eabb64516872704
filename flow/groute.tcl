# ======================================================================
# groute.tcl: global route, repair and antenna jumpers
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
read_sdc $::env(FUNC_SDC)

# Capacity held back for the detailed router, which needs room on met1
# and met2 to reach the cell pins. Holding back half of met1 and 35% of
# met2 overflowed met4 by 68 (run base-groute-6), while the shorter
# outline's detailed route converged to no violation from these values
# (run short-route-6), after 16,759 violations in its third iteration.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_placement_padding -masters $tie_master -left 1 -right 1

# ======================================================================
# Global route
# ======================================================================

file delete $result_dir/reports/congestion_initial.rpt
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $result_dir/reports/congestion_initial.rpt
estimate_parasitics -global_routing
report_figures "groute func before repair"

# ======================================================================
# Repair with route parasitics
# ======================================================================

# Margins from the 50 worst setup paths of each outline timed on these
# estimates and on extracted wires (runs base-estimates-3 and
# short-estimates-3, with the corner layer RC of setup.tcl): 20% slew
# and load catch 99% of the extracted misses, and setup lost up to
# 0.76 ns to coupling on the densest nets.
set slew_margin  20
set cap_margin   20
set setup_margin 0.8

# Clock tree cells stay where the clock stage put them, until the last
# repair. When the legaliser moved them to make room for repair
# buffers, the incremental global route took their nets partly onto
# met2: 3,422 um on the inner tree nets of signoff-5's base database,
# against 351 um in a new global route of the same database, which made
# those nets up to 0.07 ns slower once extracted.
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__(clkbuf|clkdlybuf4s|sdlclkp)_} [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend clock_cells $inst
  }
}

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold  -hold_margin  0.05
detailed_placement -max_displacement {600 300}
global_route -end_incremental -allow_congestion

# Nets held constant in functional mode, such as the reset bypass of
# test_mode, switch in shift mode and are repaired there.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -global_routing
report_figures "groute shift"
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  0.05
detailed_placement -max_displacement {600 300}
file delete $result_dir/reports/congestion_final.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $result_dir/reports/congestion_final.rpt

# ======================================================================
# Antennas
# ======================================================================

# Buffers at macro inputs
# An SRAM input carries only 0.06 um2 of gate, so a long wire into it
# breaks the rule on the pin's own layer. The global-route check finds
# no pin on a third of those nets, and diodes beside the macro did not
# mend them. Each input driven from further away than the limit below
# gets a buffer at the pin, which leaves a short wire at the macro.
set macro_buffer_distance 50.0
set block                 [ord::get_db_block]
set dbu                   [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_pins            {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} continue
    lassign [$iterm getAvgXY] found x y
    set distance 0.0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      }
    }
    if {$distance > $macro_buffer_distance} {
      lappend macro_pins [list [$inst getName]/[[$iterm getMTerm] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}

global_route -start_incremental
set index 0
foreach pin $macro_pins {
  lassign $pin name x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $name] -location [list $x $y] \
    -buffer_name macro_input_buffer_$index -net_name macro_input_net_$index
  incr index
}
puts "groute     buffers at macro inputs: $index"
detailed_placement -max_displacement {600 300}
global_route -end_incremental -allow_congestion

# Jumpers
# Of the nets that the check flags on global routes at a 30% margin,
# one in four breaks the rule once routed, and 55% of the diodes placed
# here sat on nets that pass without any (run base-ant-1). Jumpers cost
# no cell area, so only they go in here. Diodes go in after the detailed
# route, on the nets whose wires still break the rule.
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3 -ratio_margin 30

# The macro buffers lengthen paths into the SRAMs after repair has
# timed them. Design rules are repaired with a margin for the detailed
# route's longer wires, then setup and hold.
read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  0.05
read_sdc $::env(SHIFT_SDC)
repair_timing -hold  -hold_margin  0.05
detailed_placement -max_displacement {600 300}
global_route -end_incremental -allow_congestion
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
check_antennas -report_file $result_dir/reports/groute_antennas.rpt

# ======================================================================
# Reports
# ======================================================================

read_sdc $::env(FUNC_SDC)
estimate_parasitics -global_routing
report_figures "groute func"
read_sdc $::env(SHIFT_SDC)
report_figures "groute shift"
read_sdc $::env(FUNC_SDC)
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock \
  > $result_dir/reports/groute_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock \
  > $result_dir/reports/groute_hold.rpt

save_layout_image $result_dir/reports/groute_congestion.png "Routing Congestion"

# A congested route is kept for study under its own name, so that make
# never takes it for a finished stage.
set report $result_dir/reports/congestion_final.rpt
if {[file exists $report] && [file size $report] > 0} {
  write_db $result_dir/5_groute_congested.odb
  error "global route overflows, see $result_dir/reports/congestion_final.rpt"
}
write_guides $result_dir/5_groute.guide
write_db $result_dir/5_groute.odb
