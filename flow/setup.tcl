# ======================================================================
# setup.tcl: libraries, corners and parasitic estimates
# ======================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_dir      $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set views_dir    $::env(VIEWS_DIR)
set result_dir   $::env(RESULT_DIR)
set outline      $::env(OUTLINE)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

set macro_masters {
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_2kbyte_1rw1r_32x512_8
}

set lef_files [list \
  $platform_dir/lef/sky130_fd_sc_hd.tlef \
  $platform_dir/lef/sky130_fd_sc_hd_merged.lef]
foreach master $macro_masters {
  lappend lef_files $views_dir/$master.lef
}

# Corners
# The SRAMs have only a typical view, so it stands in at every corner.
define_corners slow fast typical

array set corner_lib {
  slow     sky130_fd_sc_hd__ss_100C_1v60.lib
  fast     sky130_fd_sc_hd__ff_n40C_1v95.lib
  typical  sky130_fd_sc_hd__tt_025C_1v80.lib
}
array set corner_rcx {
  slow     rules.openrcx.sky130A.max.calibre
  fast     rules.openrcx.sky130A.min.calibre
  typical  rules.openrcx.sky130A.nom.calibre
}

foreach corner {slow fast typical} {
  read_liberty -corner $corner $cell_lib_dir/$corner_lib($corner)
  foreach master $macro_masters {
    read_liberty -corner $corner $views_dir/${master}_TT_1p8V_25C.lib
  }
}

# ----------------------------------------------------------------------
# Cells and layers
# ----------------------------------------------------------------------

set site_name   unithd
set tap_master  sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master  sky130_fd_sc_hd__conb_1

# met5 carries only the power grid
set signal_layers  met1-met4
set clock_layers   met3-met4
set top_layer      met4

# ----------------------------------------------------------------------
# Stage loading
# ----------------------------------------------------------------------

# Cells left out, layers and parasitic estimates of a linked design
# Registers keep the drive of the scan netlist in every stage, so that
# both outlines end with the same register cells and the shorter one
# passes its netlist freeze (DR-19).
proc prepare_design {} {
  set_dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__sdfstp_4
    sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__sdfxtp_4
  }
  source $::platform_dir/setRC.tcl
  corner_layer_rc
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# The platform's layer values match the nominal extraction within 2.5%
# on the worst paths, but sign-off extracts the slow corner with the
# maximum rules and the fast one with the minimum rules. Each corner
# takes the platform's values scaled by the ratio that runs
# base-estimates-2 and short-estimates-2 measured on the 50 worst setup
# paths' nets (capacitance and resistance).
array set corner_rc_scale {
  slow  {1.085 1.22}
  fast  {0.89  0.85}
}

proc corner_layer_rc {} {
  set channel [open $::platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $text]
  set vias   [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text]
  if {[llength $layers] != 24 || [llength $vias] != 15} {
    error "setRC.tcl no longer holds the six layers and five vias read here"
  }
  foreach corner {slow fast} {
    lassign $::corner_rc_scale($corner) cap_scale res_scale
    foreach {line layer cap res} $layers {
      set_layer_rc -corner $corner -layer $layer -capacitance [expr {$cap * $cap_scale}] \
        -resistance [expr {$res * $res_scale}]
    }
    foreach {line via res} $vias {
      set_layer_rc -corner $corner -via $via -resistance [expr {$res * $res_scale}]
    }
    set_wire_rc -corner $corner -signal -layer met1
  }

  # Clock nets are routed on met3 and met4, so their estimate takes met3
  # for horizontal and met4 for vertical wires. Estimated on met3 alone,
  # the clk tree of base-cts-16 came 0.47 ns later than on its global
  # routes and aclk 0.16 ns later, so clocks matched at the tree stage
  # were 0.36 ns apart after global route.
  foreach corner {slow fast typical} {
    set_wire_rc -corner $corner -clock -layers {met3 met4}
  }
}

proc load_stage {stage} {
  read_db $::result_dir/$stage.odb
  read_sdc $::env(SDC_FILE)
  prepare_design
}

# ----------------------------------------------------------------------
# Antenna rounds after a detailed route
# ----------------------------------------------------------------------

# Wires can still break the antenna rule where a diode from global
# route sits too far from the gate. Each round repairs and reroutes. In
# the third round of run short-route-6 the legaliser found no room for
# the new diodes (DPL-0036) and the stage was lost, so there are two
# rounds, and diodes that cannot be placed are taken out again. The
# number of rounds run is returned.
proc diodes {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ANTENNA_* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc antenna_rounds {stage route_options} {
  set reports $::result_dir/reports
  set round 0
  while {$round < 2 && [check_antennas -report_file $reports/${stage}_antennas_$round.rpt]} {
    set before [diodes]
    if {[catch {repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10} message]} {
      puts [format "%-10s antenna repair stopped in round %d: %s" $stage $round $message]
      foreach name [diodes] {
        if {$name ni $before} {
          odb::dbInst_destroy [[ord::get_db_block] findInst $name]
        }
      }
      detailed_route {*}$route_options
      break
    }
    detailed_route {*}$route_options
    incr round
  }
  check_antennas -report_file $reports/${stage}_antennas.rpt
  return $round
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Cell area (taps included, fill and decap left out) over the placeable
# area, which is the core less every macro's keep-out box.
proc utilization {} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set placeable [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [[odb::dbStringProperty_find $inst keepout] getValue] x0 y0 x1 y1
      set dx [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]
      set dy [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]
      set placeable [expr {$placeable - double($dx) * $dy}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match *__decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [list [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}] \
    [expr {100.0 * $cell_area / $placeable}]]
}

proc report_figures {stage} {
  lassign [utilization] cell_area placeable percent
  puts [format "%-10s cell area %10.0f um2  placeable %10.0f um2  utilization %5.1f %%" \
    $stage $cell_area $placeable $percent]
  foreach {corner check} {slow max fast min} {
    set scene [sta::find_scene $corner]
    puts [format "%-10s %-4s %-5s wns %8.3f ns  tns %10.3f ns" $stage $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $check]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]]
  }
}

# Layout picture without the supply nets, optionally with a heat map
proc save_layout_image {path {heatmap {}} {width 1600}} {
  set options {}
  foreach control {Nets/Power Nets/Ground Instances/Physical/Welltap} {
    lappend options -display_option [list $control false]
  }
  if {$heatmap ne {}} {
    lappend options -display_option [list "Heat Maps/$heatmap" true]
  }
  save_image -width $width {*}$options $path
}
