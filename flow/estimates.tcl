# ======================================================================
# estimates.tcl: setup paths on estimated or extracted wires
# ======================================================================

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set work_dir   $::env(ESTIMATE_DIR)
set parasitics $::env(PARASITICS)
set name       ${outline}_$parasitics
if {[info exists ::env(LAYER_RC)]} {
  append name _[file rootname [file tail $::env(LAYER_RC)]]
}

# ----------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------

# The extracted view reads the slow extraction that the repair stage
# wrote from 5_route.odb before changing it.
if {$parasitics eq "groute"} {
  load_stage 5_groute
  read_sdc $::env(FUNC_SDC)
  if {[info exists ::env(LAYER_RC)]} {
    source $::env(LAYER_RC)
  }
  estimate_parasitics -global_routing -spef_file $work_dir/$name.spef
  set length_option -global_route
} else {
  load_stage 5_route
  read_sdc $::env(FUNC_SDC)
  read_spef -corner slow $result_dir/eco_slow.spef
  set length_option -detailed_route
}
report_figures $name

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

set fields {input_pin slew capacitance fanout net}
report_checks -scenes slow -path_delay max -group_path_count 60 -endpoint_path_count 1 \
  -sort_by_slack -fields $fields -digits 4 > $work_dir/${name}_worst.rpt

# ----------------------------------------------------------------------
# Paths named by the other view
# ----------------------------------------------------------------------

# Each line holds the startpoint, every pin along one path and its
# endpoint, so that both views time exactly the same cells.
proc find_point {pin_name} {
  if {[string first / $pin_name] < 0} {
    set found [get_ports -quiet $pin_name]
  } else {
    set found [get_pins -quiet $pin_name]
  }
  if {[llength $found] != 1} {
    error "pin $pin_name not found"
  }
  return $found
}

set path_file $work_dir/${outline}_paths.txt
if {[file exists $path_file] && ![info exists ::env(ELECTRICAL)]} {
  set matched $work_dir/${name}_matched.rpt
  file delete $matched
  set channel [open $path_file]
  while {[gets $channel line] >= 0} {
    set through {}
    foreach pin [lrange $line 1 end-1] {
      lappend through -through [find_point $pin]
    }
    report_checks -scenes slow -path_delay max -from [find_point [lindex $line 0]] {*}$through \
      -to [find_point [lindex $line end]] -fields $fields -digits 4 >> $matched
  }
  close $channel
}

# ----------------------------------------------------------------------
# Nets on the paths
# ----------------------------------------------------------------------

# Diode count and pin box of each net, for the load and detour figures
set net_file $work_dir/${outline}_nets.txt
if {[file exists $net_file] && ![info exists ::env(ELECTRICAL)]} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $net_file]
  set net_names [split [string trim [read $channel]] "\n"]
  close $channel

  set output [open $work_dir/${name}_nets.txt w]
  foreach net_name $net_names {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts $output "$net_name missing"
      continue
    }
    set diodes 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      }
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $output [format "%s %d %d %.2f %.2f %.2f" $net_name [llength [$net getITerms]] $diodes $hpwl \
      [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
  }
  close $output

  set nets [lmap net_name $net_names {sta::find_net $net_name}]
  report_wire_length -net $nets $length_option -verbose -file $work_dir/${name}_lengths.csv
}

# ----------------------------------------------------------------------
# Wire length by layer
# ----------------------------------------------------------------------

report_wire_length -summary $length_option
if {[info exists ::env(ALL_LENGTHS)]} {
  file delete $work_dir/${name}_all_lengths.csv
  report_wire_length -net [get_nets *] $length_option -verbose -file $work_dir/${name}_all_lengths.csv
}

# ----------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------

# The slew limit is halved here so that pins well under 1.5 ns show up,
# which gives each pin's slew in both views. Loads are read from the
# nets of the pins that the other view lists.
if {[info exists ::env(ELECTRICAL)]} {
  set_max_transition 0.75 [current_design]
  report_check_types -max_slew -max_capacitance -violators -scenes slow -digits 4 \
    > $work_dir/${name}_electrical.rpt
  set pin_file $work_dir/${outline}_load_pins.txt
  if {[file exists $pin_file]} {
    set channel [open $pin_file]
    set pin_names [split [string trim [read $channel]] "\n"]
    close $channel
    set output $work_dir/${name}_loads.rpt
    file delete $output
    foreach pin_name $pin_names {
      set pin [find_point $pin_name]
      set channel [open $output a]
      puts $channel "pin $pin_name"
      close $channel
      report_net -scene slow -digits 4 [get_full_name [get_nets -of_objects $pin]] >> $output
    }
  }
}
