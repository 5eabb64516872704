# ======================================================================
# read_back.tcl: hand-off views read as the top reads them
# ======================================================================

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views_dir     $::env(VIEWS_DIR)
set result_dir    $::env(RESULT_DIR)
set handoff_dir   $result_dir/views
set read_back_dir $result_dir/read_back
set corner        $::env(VIEW_CORNER)
set mode          $::env(VIEW_MODE)
set view          $::env(READ_BACK)
set label         $::env(READ_BACK_LABEL)
set sram_masters  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set sdc_file $handoff_dir/vsd_$mode.sdc
if {[info exists ::env(READ_BACK_SDC)]} {
  set sdc_file $::env(READ_BACK_SDC)
}

array set corner_lib {
  slow     sky130_fd_sc_hd__ss_100C_1v60.lib
  typical  sky130_fd_sc_hd__tt_025C_1v80.lib
  fast     sky130_fd_sc_hd__ff_n40C_1v95.lib
}

set_thread_count $::env(THREADS)
file mkdir $read_back_dir
read_lef     $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef     $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_liberty $cell_lib_dir/$corner_lib($corner)

if {$view eq "model"} {

  # ====================================================================
  # Abstract and timing model under a wrapper
  # ====================================================================

  # The wrapper takes vsd's ports from the hand-off netlist's header
  set file [open $handoff_dir/6_final.v]
  set header {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(wire|sky130_)} $line]} break
    append header $line \n
  }
  close $file
  if {![regexp {module vsd \(([^)]*)\);(.*)$} $header -> port_list declarations]} {
    error "6_final.v: no module header for vsd"
  }
  set ports [split [regsub -all {\s+} $port_list {}] ,]
  set connections [lmap port $ports {format ".%s(%s)" $port $port}]

  set wrapper $read_back_dir/vsd_top.v
  set file [open $wrapper w]
  puts $file "module vsd_top ([join $ports {, }]);"
  puts $file [string trim $declarations \n]
  puts $file " vsd u_vsd ([join $connections {, }]);"
  puts $file "endmodule"
  close $file

  read_lef     $handoff_dir/vsd.lef
  read_liberty $handoff_dir/vsd_$corner.lib
  read_verilog $wrapper
  link_design  vsd_top

  # Abstract as the top sees it
  set master [[ord::get_db] findMaster vsd]
  set units  [[ord::get_db_tech] getDbUnitsPerMicron]
  set layers {}
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict set obstructions [[$box getTechLayer] getName] 1
    }
  }
  puts [format "Abstract: %s, %.2f x %.2f um, %d pins, pin shapes %s, obstructions on %s" \
    [$master getName] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
    [llength [$master getMTerms]] $layers [lsort [dict keys $obstructions]]]

  set library [lindex [get_libs vsd_$corner] 0]
  puts "Timing model: [get_name $library], [llength [get_lib_cells vsd_$corner/*]] cell, [llength [get_lib_pins vsd_$corner/vsd/*]] pins"

} else {

  # ====================================================================
  # Netlist and parasitics, flat
  # ====================================================================

  foreach master $sram_masters {
    read_lef     $views_dir/$master.lef
    read_liberty $views_dir/${master}_TT_1p8V_25C.lib
  }
  read_verilog $handoff_dir/6_final.v
  link_design  vsd
  set ::clock_tree_built 1
}

# A message between these two lines fails the read-back
puts "Reading [file tail $sdc_file]"
read_sdc $sdc_file
puts "Read [file tail $sdc_file]"

if {$view eq "netlist"} {
  # The hand-off SDC leaves the SRAM derate to a flat analysis
  if {![info exists ::env(READ_BACK_SDC)]} {
    foreach master $sram_masters {
      set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
      set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$master]
    }
  }
  read_spef $handoff_dir/6_final_$corner.spef
}

# ======================================================================
# Port paths
# ======================================================================

# Worst slack of each port and check, written for comparison. The
# hand-off SDC's -max delays hold at the slow corner and its -min delays
# at the fast corner, so only those are read there.
set checks {}
if {$corner ne "fast"} {
  lappend checks "setup in" -from [all_inputs -no_clocks] max "setup out" -to [all_outputs] max
}
if {$corner ne "slow"} {
  lappend checks "hold in" -from [all_inputs -no_clocks] min "hold out" -to [all_outputs] min
}
set slacks {}
set summary {}
foreach {check side ports delay} $checks {
  set worst ""
  set count 0
  set failing 0
  foreach port $ports {
    set path [lindex [find_timing_paths $side $port -path_delay $delay] 0]
    if {$path eq ""} continue
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    set name [get_full_name $port]
    dict set slacks $check $name $slack
    incr count
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where $name
    }
  }
  if {$worst eq ""} {
    error "$label: no port has a timed $check path"
  }
  lappend summary [format "%s %+.3f ns at %s (%d ports, %d failing)" $check $worst $where $count $failing]
}
puts "Port paths, $label, [file tail $sdc_file]: [join $summary {; }]"

set file [open $read_back_dir/$label.slacks w]
dict for {check ports} $slacks {
  dict for {port slack} $ports {
    puts $file [list $check $port $slack]
  }
}
close $file

# Against an earlier read-back of the same corner and mode: setup at
# the slow corner and hold at the fast corner, where the hand-off SDC's
# budgets hold
if {[info exists ::env(READ_BACK_AGAINST)]} {
  set against $::env(READ_BACK_AGAINST)
  set file [open $read_back_dir/$against.slacks]
  set reference {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line check port slack
    dict set reference $check $port $slack
  }
  close $file
  # The resets carry a bound, which the timing model does not hold, so
  # they are left out of the comparison.
  set bounded {rst_n aresetn}
  set lines {}
  set compared [dict get {slow {"setup in" "setup out"} fast {"hold in" "hold out"}} $corner]
  dict for {check ports} [dict filter $slacks script {check ports} {expr {$check in $compared}}] {
    set largest 0.0
    set where "-"
    set missing 0
    dict for {port slack} $ports {
      if {$port in $bounded} continue
      if {![dict exists $reference $check $port]} {
        incr missing
        continue
      }
      set difference [expr {$slack - [dict get $reference $check $port]}]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set where $port
      }
    }
    lappend lines [format "%s %+.3f ns at %s (%d ports not in %s)" $check $largest $where $missing $against]
  }
  puts "Slack against $against, $label: [join $lines {; }]"
}

check_setup -verbose
