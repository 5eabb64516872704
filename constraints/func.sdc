# ======================================================================
# func.sdc: functional mode constraints
# ======================================================================

set clk_period  12.0
set aclk_period 24.0

# test_mode is low in operation, so the resets come through their
# synchronisers.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in operation, so the flops capture D and the clock
# gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]
