# ======================================================================
# synth.tcl: Yosys synthesis of vsd to sky130_fd_sc_hd
# ======================================================================

yosys -import

set root    [file normalize [file join [file dirname [info script]] ..]]
set netlist $root/build/synth/vsd_synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
  set netlist [file normalize $::env(SYNTH_NETLIST)]
}
set reports [file dirname $netlist]
if {[info exists ::env(SYNTH_REPORTS)]} {
  set reports [file normalize $::env(SYNTH_REPORTS)]
}
file mkdir $reports

# ======================================================================
# Libraries
# ======================================================================

set cell_lib   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set ram256_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set ram512_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

read_liberty -lib $cell_lib
read_liberty -lib $ram256_lib
read_liberty -lib $ram512_lib

# Keep every macro, including one whose outputs are unused.
setattr -mod -set keep 1 =sky130_sram_*

# ======================================================================
# Sources
# ======================================================================

if {[info exists ::env(SYNTH_SOURCES)]} {
  set sources $::env(SYNTH_SOURCES)
} else {
  set sources [lsort [glob $root/rtl/*.sv]]
  if {[file exists $root/rtl/vsd_pkg.sv]} {
    set sources [linsert [lsearch -all -inline -not -exact $sources $root/rtl/vsd_pkg.sv] 0 $root/rtl/vsd_pkg.sv]
  }
}

read_slang --top vsd --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top vsd

# ======================================================================
# Generic synthesis
# ======================================================================

# Keep the hand-written state encodings, so that every register keeps
# its RTL name for equivalence.
synth -top vsd -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# ======================================================================
# Mapping
# ======================================================================

# The platform's dont-use cells are left out, and so are the enable
# flops, because their scan twin (sedfxtp) is slow.
set dont_use {}
foreach cell {probe_p_8 probec_p_8 lpflow_* edfxtp_* edfxbp_*} {
  lappend dont_use -dont_use sky130_fd_sc_hd__$cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $reports/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $channel "set_load 5"
close $channel

set period_ps 12000

# The flow's area script maps for delay (map -B), and is the faster of
# its two scripts on sky130hd.
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $cell_lib {*}$dont_use \
  -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# Cell count by module
tee -o $reports/synth_modules.txt stat -liberty $cell_lib -liberty $ram256_lib -liberty $ram512_lib

# ======================================================================
# Netlist
# ======================================================================

flatten
hierarchy -top vsd
splitnets
opt_clean -purge

# One tie cell for each constant net, not one for the design, whose high
# output fed loads across the die (signoff-5)
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X

tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist
