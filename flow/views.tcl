# ======================================================================
# views.tcl: abstract and timing model of the final layout
# ======================================================================

# One corner a session: with several loaded, the fast model takes the
# slow corner's clock-to-output times and hides hold misses at the top.
set corner       $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set views_dir    $::env(VIEWS_DIR)
set result_dir   $::env(RESULT_DIR)

array set corner_lib {
  slow     sky130_fd_sc_hd__ss_100C_1v60.lib
  fast     sky130_fd_sc_hd__ff_n40C_1v95.lib
  typical  sky130_fd_sc_hd__tt_025C_1v80.lib
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_lef     $views_dir/$master.lef
  read_liberty $views_dir/${master}_TT_1p8V_25C.lib
}
read_liberty $cell_lib_dir/$corner_lib($corner)

read_db   $result_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_view 1
read_sdc  $::env(FUNC_SDC)
read_spef $result_dir/6_final_$corner.spef

file mkdir $result_dir/views
write_timing_model -library_name vsd_$corner $result_dir/views/vsd_$corner.lib
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/views/vsd.lef
}
