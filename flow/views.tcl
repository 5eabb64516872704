# ======================================================================
# views.tcl: timing model, abstract and clock arrival of one corner
# ======================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views_dir    $::env(VIEWS_DIR)
set result_dir   $::env(RESULT_DIR)
set handoff_dir  $result_dir/views
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

#            cell library                       volts  deg C
set corners {
  slow     {sky130_fd_sc_hd__ss_100C_1v60.lib   1.60   100}
  typical  {sky130_fd_sc_hd__tt_025C_1v80.lib   1.80    25}
  fast     {sky130_fd_sc_hd__ff_n40C_1v95.lib   1.95   -40}
}

# One corner a session: with several loaded, the fast model takes the
# slow corner's clock-to-output times and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
lassign [dict get $corners $corner] cell_lib voltage temperature

set_thread_count $::env(THREADS)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef     $views_dir/$master.lef
  read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}
read_liberty $cell_lib_dir/$cell_lib

read_db $result_dir/6_final.odb
file mkdir $handoff_dir $result_dir/reports

# ======================================================================
# Timing model
# ======================================================================

# The model is written without the port driver, which would otherwise
# be counted into every arc and again by the top's own driver.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc  $::env(FUNC_SDC)
read_spef $result_dir/6_final_$corner.spef

# Ports whose worst path starts or ends at an SRAM
set sram_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk aclk}} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $side $port -path_delay min_max] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $pin is_port]
          && [get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
        lappend sram_ports $name
      }
    }
  }
}
set sram_ports [lsort -unique -dictionary $sram_ports]
puts "Ports whose worst path starts or ends at an SRAM: [llength $sram_ports] ([join $sram_ports {, }])"

set model $handoff_dir/vsd_$corner.lib
write_timing_model -library_name vsd_$corner $model

# The tool writes its default operating point and an empty comment, so
# the corner and the estimate note are put into the header here.
if {[llength $sram_ports]} {
  set note "ESTIMATE: the arcs of [join $sram_ports {, }] start or end at an SRAM, whose Liberty is typical-only and derated by 10%."
} else {
  set note "ESTIMATE to the extent that the SRAMs' typical-only Liberty gives the loads of their pins. No port's worst path starts or ends at an SRAM."
}
set file [open $model]
set text [read $file]
close $file
set edits [list \
  {comment\s*:\s*"[^"]*"\s*;} "comment : \"vsd at the $corner corner ($cell_lib, $voltage V, $temperature C), written by flow/views.tcl from 6_final.odb. $note\";" \
  {nom_voltage\s*:\s*[-0-9.]+\s*;} "nom_voltage : $voltage;" \
  {nom_temperature\s*:\s*[-0-9.]+\s*;} "nom_temperature : $temperature;"]
foreach {pattern replacement} $edits {
  if {![regsub $pattern $text $replacement text]} {
    error "[file tail $model]: no header line matches $pattern"
  }
}
set file [open $model w]
puts -nonewline $file $text
close $file

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/vsd.lef
}

# ======================================================================
# Clock arrival for the hand-off constraints
# ======================================================================

# The port budgets count from the mean clock arrival at the registers
# with the SDC's port driver in place, as sign-off counts them, so each
# mode's constraints are read again without the timing view. The
# parasitics are read after each, because a load set after them is
# timed wrongly until they are read again.
unset ::timing_view
set arrival {}
foreach mode {func shift} {
  read_sdc  $::env([string toupper $mode]_SDC)
  read_spef $result_dir/6_final_$corner.spef
  foreach clock {clk aclk} {
    dict set arrival $mode $clock [format %.4f [mean_clock_arrival $clock]]
  }
  if {$corner eq "slow"} {
    write_sdc -no_timestamp -digits 4 $result_dir/reports/views_${mode}_written.sdc
  }
}
puts "Mean clock arrival at the $corner corner: $arrival"

set file [open $result_dir/reports/views_arrival_$corner.tcl w]
puts $file "# Mean clock arrival at the registers (ns), $corner corner, written by flow/views.tcl"
puts $file [list set arrival($corner) $arrival]
close $file
