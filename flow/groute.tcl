# ======================================================================
# groute.tcl: global route, repair and antenna diodes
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

# Diodes go in while the wires are still guides, so that the detailed
# router takes them into account.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# The diodes load their nets after repair has sized them: on
# base-route-7, 756 diode pins were over the slew limit at sign-off.
# Design rules are repaired once more with the diodes in place.
# Timing is repaired again after it, since its 212 buffers left -0.088
# ns setup and -0.038 ns hold in run base-groute-9.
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
