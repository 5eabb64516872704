# ======================================================================
# shift.sdc: scan shift mode constraints
# ======================================================================

set clk_period  40.0
set aclk_period 40.0

# The tester holds test_mode high, so both resets come from the pins
# past their synchronisers.
set_case_analysis 1 [get_ports test_mode]

# The tester holds scan_en high while it shifts, but the port is left
# free so that the enable tree, which reaches every scan flop and every
# clock gate, is timed here against the scan ports' 6.0 ns budget.

source [file join [file dirname [info script]] common.tcl]
