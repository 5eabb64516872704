# ----------------------------------------------------------------------
# vsd.common.toml: decoder sign-off settings of every configuration
# ----------------------------------------------------------------------

patience = 4

# aclk is clk divided by two outside the block, in phase
related_clocks = [["clk", "aclk"]]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/vsd/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/vsd/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "OpenRAM's Liberty sets a 0.04 ns transition limit on these pins that no sky130_fd_sc_hd driver meets; they are held to the SDC's limit"

# ======================================================================
# Port budgets beyond the specification's
# ======================================================================

# The interrupt goes to the same interconnect as the AXI4-Lite slave.
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 13.2]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ======================================================================
# Structure
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register and memory word is 32 bits wide, so byte address bits 1:0 are ignored (Decoder interface, section 1.3)"

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ======================================================================
# Resets
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage reset synchronisers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers so that the tester controls both resets"

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload"
