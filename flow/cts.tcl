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
