# ======================================================================
# flow.sdc: placement constraints, scan enable held low
# ======================================================================

set clk_period  12.0
set aclk_period 24.0

# Left free, the scan enable's 6,919 loads showed as an 11 ns miss at
# the functional period and drew the timing-driven placer to the enable
# tree. Shift paths are repaired in shift mode after the clock tree.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# test_mode is static in every mode and only selects the reset
# bypass, so it is not timed. Leaving it free lets the flow repair the
# bypassed reset nets of shift mode.
set_false_path -from [get_ports test_mode]
