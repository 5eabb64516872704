# ======================================================================
# common.tcl: clocks, environment and port budgets of every mode
# ======================================================================

set input_driver   sky130_fd_sc_hd__buf_4
set output_load    0.010
set max_slew       1.5
set setup_margin   0.36
set hold_margin    0.05
set pin_skew       0.10

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup $setup_margin [all_clocks]
set_clock_uncertainty -hold  $hold_margin  [all_clocks]

# The integration allows the clk and aclk pins to be skewed by up to
# 0.10 ns, so transfers between the clocks carry that on top.
set_clock_uncertainty -from clk  -to aclk -setup [expr {$setup_margin + $pin_skew}]
set_clock_uncertainty -from aclk -to clk  -setup [expr {$setup_margin + $pin_skew}]
set_clock_uncertainty -from clk  -to aclk -hold  [expr {$hold_margin + $pin_skew}]
set_clock_uncertainty -from aclk -to clk  -hold  [expr {$hold_margin + $pin_skew}]

# ======================================================================
# Environment
# ======================================================================

# The hand-off timing model leaves the port drive to the top, because
# a driving cell here would be counted into every arc of the model.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell $input_driver [all_inputs]
}
set_load $output_load [all_outputs]
set_max_transition $max_slew [current_design]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set macro_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}

# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells $macro_cells]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells $macro_cells]

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# ----------------------------------------------------------------------
# Score input (clk)
# ----------------------------------------------------------------------

set score_inputs [get_ports {score_valid score_data[*]}]
set_input_delay  {*}$clk_outside -max 4.8 $score_inputs
set_input_delay  {*}$clk_outside -min 0.0 $score_inputs
set_output_delay {*}$clk_outside -max 4.8 [get_ports score_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports score_ready]

# ----------------------------------------------------------------------
# Word-end output (clk)
# ----------------------------------------------------------------------

set word_end_outputs [get_ports {word_end_valid word_end_data[*]}]
set_input_delay  {*}$clk_outside -max 6.0 [get_ports word_end_ready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports word_end_ready]
set_output_delay {*}$clk_outside -max 6.0 $word_end_outputs
set_output_delay {*}$clk_outside -min 0.0 $word_end_outputs

# ----------------------------------------------------------------------
# Scan chains 0 to 6 and scan enable (clk)
# ----------------------------------------------------------------------

set clk_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$clk_outside -max 6.0 $clk_scan_inputs
set_input_delay  {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 6.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs

# ----------------------------------------------------------------------
# AXI4-Lite slave and interrupt (aclk)
# ----------------------------------------------------------------------

set axi_inputs [get_ports {
  axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid
  axi_bready axi_araddr[*] axi_arvalid axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready
  axi_rdata[*] axi_rresp[*] axi_rvalid irq
}]
set_input_delay  {*}$aclk_outside -max 13.2 $axi_inputs
set_input_delay  {*}$aclk_outside -min 0.0  $axi_inputs
set_output_delay {*}$aclk_outside -max 13.2 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0  $axi_outputs

# ----------------------------------------------------------------------
# Scan chain 7 (aclk)
# ----------------------------------------------------------------------

set_input_delay  {*}$aclk_outside -max 6.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$aclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$aclk_outside -max 6.0 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0.0 [get_ports {scan_out[7]}]

# ======================================================================
# Resets
# ======================================================================

set reset_ports [get_ports {rst_n aresetn}]
set reset_bound 6.0

# The resets are asynchronous and are released through two-stage
# synchronisers, so their port paths get a bound instead of a budget.
set_max_delay -ignore_clock_latency $reset_bound -from $reset_ports

# Reset assertion is asynchronous, so the port has no hold requirement.
set_false_path -hold -from $reset_ports
