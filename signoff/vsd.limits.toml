# ----------------------------------------------------------------------
# vsd.limits.toml: decoder sign-off limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

# met5 carries only the grid, at the top's pitch
[routing]
top_layer = "met4"

# SRAM power, an estimate
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "aclk"
modes          = ["func"]
period_ns      = 24.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.36]

# ======================================================================
# Port budgets
# ======================================================================

[[timing.port]]
name      = "score_*"
modes     = ["func"]
input_ns  = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name      = "word_end_*"
modes     = ["func"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 13.2]
output_ns = [0.0, 13.2]

# ======================================================================
# Throughput
# ======================================================================

# frame period at four lanes: 256 load + 256 update + 8
[[goal]]
figure = "frame_core_cycles"
value  = "bench_frame_cycles - bench_fanout_entries"
max    = 520

# ======================================================================
# Outline
# ======================================================================

# 43% utilization of the routed cell area at the first full pass, over
# the core less macros and keep-outs, at 1.5:1; a ceiling for both
# outlines
[[goal]]
figure = "die_area_um2"
max    = 3930000
