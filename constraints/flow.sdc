# ======================================================================
# flow.sdc: implementation constraints with test controls free
# ======================================================================

set clk_period  12.0
set aclk_period 24.0

source [file join [file dirname [info script]] common.tcl]

# test_mode is static in every mode and only selects the reset
# bypass, so it is not timed. Leaving it free lets the flow repair the
# bypassed reset nets of shift mode.
set_false_path -from [get_ports test_mode]
